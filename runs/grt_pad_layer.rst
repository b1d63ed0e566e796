Global routing stops in pin access on the M7 clock pin
======================================================

Stage reached: clock tree done, global routing stopped in its first command.

The clock tree stage of this run built the structure chosen on the placed block, removed 22
delay buffers ahead of the divider's gate and hung the ten SRAMs on the register tree. Timing
repair in the same session, with both corners loaded, ended at +0.25 ps of setup slack and
+2.2 ps of hold slack against a 15 ps margin, after 3,240 hold buffers (4.3% more area) for
8,502 endpoints. Those endpoints were not broken down. Scan inputs were still tied to their own
flop's output in this placement, since stitching joined the flow only afterwards.

Global routing then stopped in ``pin_access``, before any net was routed::

    [INFO DRT-0165] Start pin access.
    [INFO DRT-0076]   Complete 6000 pins.
    Error: global_route.tcl, 121 vector::_M_range_check: __n (which is 16) >= this->size() (which is 16)

The placement of the trial run (``3_place.odb``) stops the same way, with no clock tree and no non-default
rule, so neither caused it. The derived technology keeps the ``Pad`` routing layer directly
above M7, with no cut layer between them, since V7 to V9 and M8 and M9 were removed::

    layer 23 M7 ROUTING 7
    layer 24 Pad ROUTING 8

The router's pin access expects cut and routing layers to alternate and looks two layers up
from a pin on M7. The only signal pin on M7 is ``clk``. With that pin moved to M5 in a scratch
session, pin access finished on all 715 cell patterns.

Fix. The platform derivation now removes ``Pad`` with M8 and M9, since no via reaches it once V9
is gone. The routed stack ends at M7::

    layer M1 layer M2 layer M3 layer M4 layer M5 layer M6 layer M7

On the placement rebuilt with that platform, pin access got past the point where it had
stopped and through all 700 cell patterns with ``clk`` on M7, so the pin stays where the plan
puts it. A move of ``clk`` to M5, used as a stopgap while the platform was being fixed, was
dropped again.
