Global-route congestion of the reduced outline
==============================================

The first placement of the reduced outline (commit 123b733) was routed globally with the flow's
layer settings (all signal layers adjusted by 0.3, Metal2 to Metal5) to judge the floorplan before
the clock tree. It reported congestion that detailed routing was unlikely to clear::

    Total          1359462        499978           36.78%            13 / 11 / 20533
    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 188% near
    (1440.0, 216.0) um.

The tightest place is the south-west corner of the initialization table. Line buffer 1 faced north
and the table faced south across one 81 um channel, over 333 um where the two overlapped, and that
channel's only exit towards the logic region was that corner. Four earlier trials with the same
arrangement (placement density 0.5, shallower capture strips, the table 40 um higher, the table
swapped with line buffers 2 and 3) did not remove it.

Each trial below changed only the macro places and, where needed, the south pins, then placed the
reduced outline with the flow and ran global routing alone.

=====  ==================================================================  ===========  ==========  ==============
trial  arrangement                                                         over 100%    peak        total overflow
=====  ==================================================================  ===========  ==========  ==============
first  line buffers 0 and 1 south; table, line buffers 2 and 3 east         5.9%         188%        20,533
e1     as first, table 80 um higher, line buffer 3 facing north              9%           164%        not recorded
e2     line buffer 1 at the foot of the east column, south pins moved       below 115%   not shown   not recorded
       west of it, line buffer 3 facing north, 60 um channel
e3     as e2 with a 90 um channel between line buffers 2 and 3             4.2%         173%        12,174
e4     as e2 with a 129 um channel                                          4.4%         147%        14,416
=====  ==================================================================  ===========  ==========  ==============

Raising the table (e1) only moved the crowding up. Moving line buffer 1 to the east column (e2 to
e4) lets every east channel open west into the open logic region between line buffer 0 and the
east column, and cut the total overflow by 40%. The flow now uses the arrangement of e3, which keeps
the 90 um channel of the plan; review finding DR-10 records the change.

The remaining hot spots lie at the west ends of the east channels, where each line buffer's read
and write data leave for the sequencer. They were not cured before the clock tree stage; detailed
routing is the judge (see the routing record).

Two more trials followed on the e3 arrangement with the later netlist (commit 9baa532), again
global routing alone at a flat 0.3:

=====  ==================================================================  ===========  ==========  ==============
trial  change                                                              over 100%    peak        total overflow
=====  ==================================================================  ===========  ==========  ==============
e3     none (reference with this netlist)                                  5.2%         159%        14,531
block  placement blockage over the east channels, capture strips left      13.2%        212%        29,238
e7     east column 48 um off the east edge                                 3.6%         143%        10,209
e8     east column 96 um off the east edge                                 4.2%         145%        10,256
=====  ==================================================================  ===========  ==========  ==============

Keeping logic out of the east channels doubled the overflow: the cells that the placer had put
there belong to the line buffers' neighbour logic, and pushed out they crowded the area above
line buffer 3. Standing the column off the east edge opens every east channel at both ends; 48 um
did as well as 96 um and costs the central logic column less. The flow uses e7.
