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
ingest (ing_*)        SS      12.8            98.4    12.8              758.2                     827.1  787.7
ingest (ing_*)        FF      -62.1           2.6     -62.1             466.5                     514.0  489.6
completion (cpl_*)    SS      -87.4           -2.5    -87.4             870.6                     914.8  871.2
completion (cpl_*)    FF      -104.7          -39.2   -104.7            522.7                     549.2  523.1
AXI4-Lite (s_axil_*)  SS      none            -90.0   -215.6            none                      918.5  874.7
AXI4-Lite (s_axil_*)  FF      none            -117.7  -219.5            none                      556.4  529.9
channel 0 (ch0_*)     SS      none            359.8   158.2             none                      936.7  892.1
channel 0 (ch0_*)     FF      none            180.9   7.7               none                      521.6  496.7
====================  ======  ==============  ======  ================  ========================  =====  ================

Port by port, the largest difference between the view and flat timing without derates
(the view less flat timing) is:

====================  ======  =====  =====================  ===============  =================
Ports                 Corner  Setup  at port                Clock to output  at port
====================  ======  =====  =====================  ===============  =================
ingest (ing_*)        SS      -0.0   ``ing_dat_data[111]``  -30.7            ``ing_cmd_ready``
ingest (ing_*)        FF      -0.0   ``ing_dat_data[19]``   -23.1            ``ing_cmd_ready``
completion (cpl_*)    SS      -0.0   ``cpl_ready``          -10.5            ``cpl_tag[4]``
completion (cpl_*)    FF      0.0    ``cpl_ready``          -5.2             ``cpl_tag[4]``
AXI4-Lite (s_axil_*)  SS      none                          none
AXI4-Lite (s_axil_*)  FF      none                          none
channel 0 (ch0_*)     SS      none                          none
channel 0 (ch0_*)     FF      none                          none
====================  ======  =====  =====================  ===============  =================

Missing figures:

- AXI4-Lite (s_axil_*) at SS: no setup figure in the Liberty view
- AXI4-Lite (s_axil_*) at SS: no clock to output figure in the Liberty view
- AXI4-Lite (s_axil_*) at FF: no setup figure in the Liberty view
- AXI4-Lite (s_axil_*) at FF: no clock to output figure in the Liberty view
- channel 0 (ch0_*) at SS: no setup figure in the Liberty view
- channel 0 (ch0_*) at SS: no clock to output figure in the Liberty view
- channel 0 (ch0_*) at FF: no setup figure in the Liberty view
- channel 0 (ch0_*) at FF: no clock to output figure in the Liberty view
