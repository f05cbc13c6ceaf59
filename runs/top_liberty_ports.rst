.. Written by scripts/liberty_ports.py (make liberty-ports) from the hand-off folder build/handoff.

zae_top's Liberty view against flat timing at the ports
=======================================================

The top's Liberty views are written a corner at a time from the top's SDC without its
driving cells (make top-views). Flat timing here reads the hand-off netlists of both
levels with each lane copy's parasitics and the hand-off SDC of the same corner, again
without driving cells, and gives each measured port a zero delay at its clock's edge on
clk_core. Setup is the worst over a group's inputs and over rise and fall, and counts
from the clock edge at clk_core (a positive figure means the input must arrive that much
before the edge). Clock to output is the latest arrival at a group's outputs after the
edge, at the SDC's load of each port (10 fF). The columns without derates follow the
Liberty writer, which drops the SDC's derates and leaves out clock uncertainty, so these
are the figures that the view should match. Figures are in ps.

====================  ======  ==============  ======  ================  ========================  =====  ================
Ports                 Corner  Setup, Liberty  flat    flat, no derates  Clock to output, Liberty  flat   flat, no derates
====================  ======  ==============  ======  ================  ========================  =====  ================
ingest (ing_*)        SS      -26.3           57.5    -26.3             759.9                     829.5  790.0
ingest (ing_*)        FF      -74.7           -10.5   -74.7             467.8                     516.2  491.6
completion (cpl_*)    SS      -46.0           41.1    -46.0             876.1                     920.5  876.6
completion (cpl_*)    FF      -80.8           -14.0   -80.8             526.4                     553.1  526.8
AXI4-Lite (s_axil_*)  SS      none            -73.6   -200.1            none                      921.4  877.6
AXI4-Lite (s_axil_*)  FF      none            -115.4  -216.9            none                      558.0  531.4
channel 0 (ch0_*)     SS      none            359.1   157.4             none                      937.4  892.8
channel 0 (ch0_*)     FF      none            180.4   7.2               none                      522.1  497.2
====================  ======  ==============  ======  ================  ========================  =====  ================

Port by port, the largest difference between the view and flat timing without derates
(the view less flat timing) is:

====================  ======  =====  ====================  ===============  =================
Ports                 Corner  Setup  at port               Clock to output  at port
====================  ======  =====  ====================  ===============  =================
ingest (ing_*)        SS      -0.0   ``ing_dat_data[48]``  -32.1            ``ing_cmd_ready``
ingest (ing_*)        FF      -0.0   ``ing_dat_data[29]``  -23.8            ``ing_cmd_ready``
completion (cpl_*)    SS      -0.0   ``cpl_ready``         -10.5            ``cpl_tag[4]``
completion (cpl_*)    FF      0.0    ``cpl_ready``         -5.3             ``cpl_tag[4]``
AXI4-Lite (s_axil_*)  SS      none                         none
AXI4-Lite (s_axil_*)  FF      none                         none
channel 0 (ch0_*)     SS      none                         none
channel 0 (ch0_*)     FF      none                         none
====================  ======  =====  ====================  ===============  =================

Missing figures:

- AXI4-Lite (s_axil_*) at SS: no setup figure in the Liberty view
- AXI4-Lite (s_axil_*) at SS: no clock to output figure in the Liberty view
- AXI4-Lite (s_axil_*) at FF: no setup figure in the Liberty view
- AXI4-Lite (s_axil_*) at FF: no clock to output figure in the Liberty view
- channel 0 (ch0_*) at SS: no setup figure in the Liberty view
- channel 0 (ch0_*) at SS: no clock to output figure in the Liberty view
- channel 0 (ch0_*) at FF: no setup figure in the Liberty view
- channel 0 (ch0_*) at FF: no clock to output figure in the Liberty view
