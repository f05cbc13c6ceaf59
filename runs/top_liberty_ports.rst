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

====================  ======  ==============  =====  ================  ========================  =====  ================
Ports                 Corner  Setup, Liberty  flat   flat, no derates  Clock to output, Liberty  flat   flat, no derates
====================  ======  ==============  =====  ================  ========================  =====  ================
ingest (ing_*)        SS      -99.1           -16.7  -99.1             761.6                     835.3  795.5
ingest (ing_*)        FF      -134.1          -71.1  -134.1            468.8                     514.4  489.9
completion (cpl_*)    SS      -106.9          -21.4  -107.0            895.9                     941.5  896.6
completion (cpl_*)    FF      -132.5          -67.5  -132.5            539.0                     566.6  539.6
AXI4-Lite (s_axil_*)  SS      none            -58.3  -182.9            none                      897.5  854.8
AXI4-Lite (s_axil_*)  FF      none            -99.7  -200.8            none                      544.4  518.5
channel 0 (ch0_*)     SS      none            384.5  181.9             none                      949.4  904.2
channel 0 (ch0_*)     FF      none            193.3  19.5              none                      528.9  503.8
====================  ======  ==============  =====  ================  ========================  =====  ================

Port by port, the largest difference between the view and flat timing without derates
(the view less flat timing) is:

====================  ======  =====  =====================  ===============  =================
Ports                 Corner  Setup  at port                Clock to output  at port
====================  ======  =====  =====================  ===============  =================
ingest (ing_*)        SS      -0.0   ``ing_dat_sector[4]``  -33.9            ``ing_cmd_ready``
ingest (ing_*)        FF      0.0    ``ing_dat_data[54]``   -21.1            ``ing_cmd_ready``
completion (cpl_*)    SS      0.0    ``cpl_ready``          -3.1             ``cpl_status[0]``
completion (cpl_*)    FF      0.0    ``cpl_ready``          -2.4             ``cpl_status[0]``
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
