Timing model check
==================

The Liberty models of both outlines were read back against flat timing of the routed block on
2026-12-20, first on the base outline's layout of commit 710f5e7 and then on the layouts of the
release run (a clean clone of commit 1933813 given to ``make signoff``). The check ran as::

    make check-views variant=base
    make check-views variant=reduced

``check-views`` failed at the slow corner in both outlines and passed at the fast corner, with the
misses listed below. Every miss lies on the pessimistic side: the model asks more than the layout.

Method
------

Each corner runs in two OpenROAD sessions. The first reads the final DEF, the corner's Liberty
and its scaled parasitics. The second reads the abstract and the model, in a wrapper that has the
block's ports and one instance of the model. Both read the SDC that the models were written from
(the final SDC without ``set_driving_cell``), less its port delays, so clocks, uncertainty, 5%
derates, exceptions and output loads are the same on both sides. Every port then gets a delay of
0 at its interface's clock (``s_axis_*`` and ``se_*`` on clk, ``ahb_*`` on hclk), and the same
figures are read on both sides:

==============  ==============================================================================
figure          read as
==============  ==============================================================================
setup, hold     worst setup and hold slack from each input to registers of its clock
output max/min  latest and earliest arrival at each output, launched by its clock, at the
                SDC's load
insertion       least and greatest latency of the rising edge at the registers, from the
                latency report with the model's internal latency included
==============  ==============================================================================

A difference is counted in ps, positive where the model is more optimistic than the layout
(more slack, a later earliest output, an earlier latest output, a narrower latency range). The
limit is 5 ps either way (``CHECK_LIMIT_PS``). Both sides read the same parasitics and
constraints, and the model is read at the SDC's own slews, where its check tables have a point,
so only the model's tabulation and the delay calculation of the two timers remain. 5 ps is a
twentieth of the 0.1 ns hold margin that the flow keeps at every endpoint.

Results
-------

Layouts of the release run, largest differences in ps (model less flat, positive where the model
is the more optimistic):

=============  =====  ==============  ==============  ==============  ==============
figure         items  base, slow      base, fast      revision, slow  revision, fast
=============  =====  ==============  ==============  ==============  ==============
setup          98     +0.5 / -5.9     +0.2 / -3.9     +0.3 / -5.7     +0.1 / -3.0
hold           98     +0.3 / -8.3     +0.2 / -2.2     +0.3 / -8.7     +0.2 / -2.1
output max     105    +0.7 / -5.6     +0.5 / -0.6     0.0 / -9.7      0.0 / -1.2
output min     105    +0.3 / -1.9     0.0 / -0.8      +2.5 / -1.5     0.0 / -1.0
insertion min  2      +0.3 / 0.0      +0.1 / -0.1     +0.2 / -0.3     +0.1 / 0.0
insertion max  2      0.0 / -0.5      0.0 / -0.2      +0.4 / -0.3     0.0 / -0.1
=============  =====  ==============  ==============  ==============  ==============

::

    base:      timing model check slow: FAIL (44 of 410 beyond 5 ps)
               timing model check fast: PASS (410 items within 5 ps)
    revision:  timing model check slow: FAIL (37 of 410 beyond 5 ps)
               timing model check fast: PASS (410 items within 5 ps)

The insertion delays agree since the check takes the constraints' 5% derates off both sides
before it reads latency: the models carry nominal tree latency. On the first run, with the derates
still on the flat side, insertion differed by 17 to 96 ps, all of it the derate.

Misses
------

At the slow corner, in both outlines:

=========================================  ============  ===============  =================
items                                      base          revision         model - flat
=========================================  ============  ===============  =================
hold at ``ahb_hwdata`` and ``ahb_haddr``   37            33               -5.1 to -8.7 ps
setup at ``ahb_haddr``                     2             1                -5.1 to -5.9 ps
latest output at ``s_axis_room`` and       5             3                -5.1 to -9.7 ps
``s_axis_tready``
=========================================  ============  ===============  =================

The AHB input misses come from the two timers: run in the router, the flat side matches the
model within 0.1 ps, and on ``ahb_haddr[15]`` of the base the router and OpenROAD give one cell on
the path different output slews (97 ps against 79 ps). The cause of the output misses was not
found; it is not the interpolation of the load, since the difference stays when the load sits on
a table point. No miss is optimistic, so the chip's timing with the models is at most 10 ps
tighter than flat timing of the block at these pins. The limit of 5 ps stays, and the misses stay
listed.

Release 1.1 (ECO)
-----------------

The views of the ECO's layout (``make views variant=eco``, in the release run of commit 172a87c)
were read back the same way, by ``make check-views variant=eco`` on that run's build:

=============  =====  ==============  ==============
figure         items  ECO, slow       ECO, fast
=============  =====  ==============  ==============
setup          98     +0.2 / -5.6     +0.1 / -3.0
hold           98     +0.3 / -8.1     +0.2 / -2.4
output max     105    0.0 / -9.7      0.0 / -1.2
output min     105    +2.5 / -1.5     0.0 / -1.0
insertion min  2      +0.2 / -0.3     +0.1 / 0.0
insertion max  2      +0.4 / -0.3     0.0 / -0.1
=============  =====  ==============  ==============

::

    ECO:       timing model check slow: FAIL (45 of 410 beyond 5 ps)
               timing model check fast: PASS (410 items within 5 ps)

The misses are of the same three kinds as the revision's and all pessimistic: hold at 31
``ahb_hwdata`` and 10 ``ahb_haddr`` inputs (-5.1 to -8.1 ps), setup at ``ahb_haddr[1]`` (-5.6
ps), and the latest output at ``s_axis_tready``, ``s_axis_room[0]`` and ``s_axis_room[2]`` (-5.1
to -9.7 ps). Eight more AHB hold items miss than in the revision (41 against 33). The change's
compare reads every ``ahb_hwdata`` bit behind its input buffer, which loads those inputs; whether
that accounts for the eight was not analysed. The check stays failed at the slow corner, as in
release 1.0.

Models written by OpenROAD
--------------------------

The models of all three layouts were written again by OpenROAD at commit 44a1d03 (make include
of commit caf2e0a) and read back on the same build of the release run's layouts, one layout
after the other::

    make views check-views variant=base NUM_CORES=4 -o build/flow/results/ihp-sg13g2/cabac/base/6_final.gds
    make timing-model-selftest variant=base NUM_CORES=4 -o build/flow/results/ihp-sg13g2/cabac/base/6_final.gds

and the same for ``reduced`` and ``eco``. The build's stage stamps, which name the files by their
absolute paths, were newer than the results in this work tree's build, so a plain ``make`` would
have redone synthesis and the layouts (judged from the files' times, not run). ``-o`` on the final
GDS kept the databases as they were, and only the views were made again. The figures before the change are
those of the router's models of the same build, read back by the same check; they equal the
tables above.

Cause
~~~~~

The AHB misses came from the router's timer. It times the inputs of a gate that carry one signal
as switching together, which sharpens the gate's early edge, while OpenROAD, which the check and
sign-off use, times them one at a time. On the hold path from ``ahb_haddr[0]`` of the ECO, slow
corner:

================================  ============================  ===========
timer                             early slew at ``_38611_/Y``   hold slack
                                  (``sg13g2_a22oi_1``)
================================  ============================  ===========
the router                        0.0782 ns                     -0.2577 ns
the router, inputs one at a time  0.0953 ns                     -0.2499 ns
OpenROAD                          0.0953 ns                     -0.2496 ns
model of the router                                             -0.2577 ns
================================  ============================  ===========

The faster slew makes the next inverter 6.8 ps faster, and the model asked 8.1 ps more hold than
the layout. With its inputs timed one at a time, the router's model lost all 41 AHB hold misses
of the ECO, but four items stayed: setup at ``ahb_haddr[1]`` (-5.6 ps) and the latest output at
``s_axis_tready``, ``s_axis_room[0]`` and ``s_axis_room[2]`` (-9.7, -8.2 and -5.1 ps). These come
from the router's model writer, not its timer. Its flat timing of ``s_axis_tready`` agrees with
OpenROAD's (5.9982 against 5.9983 ns), but the model's late arc lies above both, at no external
load and without derates by 9.0 ps (rise) and 10.5 ps (fall). The cause inside the writer was not
found. The tools document gives the router's settings and messages.

OpenROAD's own ``write_timing_model``, run the same way on the ECO, failed on 193 of 410 items at
the slow corner. The writer sets the constraints' derates aside while it runs, so its setup and
hold values were nominal and up to 204.2 ps optimistic (setup at ``se_ready``). It keeps only the
latest arrival at each clocked output, so the earliest ``s_axis_tready``, whose earliest path
arrives 2.6 ns before its latest, came out 1913.6 ps late. Its clock-to-output tables are built
from the driver's own table at lumped loads: at the constraints' load they lay up to 8.1 ps early
on the base outline (``s_axis_room[2]``, rise).

Fix
~~~

``flow/views.tcl`` writes the model with ``write_timing_model`` and corrects it in the same
session, one corner a session as before:

#. Setup and hold of every input are measured again as the writer defines them (data less clock
   latency plus the register's margin, worst over the endpoints), first without the derates,
   which must give the writer's own 435 values within 0.5 ps, and then with them. The derated
   values go into the model.
#. Each clock-to-output table is moved to OpenROAD's flat arrival at the constraints' load, where
   the reader adds the model pin's capacitance to that load. The largest moves were 8.1 ps (base,
   ``s_axis_room[2]``) and 7.0 ps (revision and ECO, ``scan_out[6]``) at the slow corner.
#. An earlier copy of each clock-to-output arc, moved to the earliest arrival, is added under an
   always-true ``sdf_cond``.

The writer takes the port loads off and puts them back behind the parasitics, where they are not
timed until the parasitics are read again, so the session reads them a second time. Without that,
``se_data`` came out about 70 ps early in a trial. The router still writes the abstract, the
netlist and the flat SDC, and these came out byte for byte as before in all three layouts.

Results
~~~~~~~

Items beyond 5 ps of 410, and the largest differences in ps either way (positive where the model
is the more optimistic):

========  ======  ===============  ================  ===============  ================
outline   corner  before, items    before, largest   after, items     after, largest
========  ======  ===============  ================  ===============  ================
base      slow    44               +0.7 / -8.3       0                +0.1 / -0.1
base      fast    0                +0.5 / -3.9       0                +0.1 / -0.1
revision  slow    37               +2.5 / -9.7       0                +0.1 / -0.1
revision  fast    0                +0.2 / -3.0       0                +0.1 / -0.1
ECO       slow    45               +2.5 / -9.7       0                +0.1 / -0.1
ECO       fast    0                +0.2 / -3.0       0                +0.1 / -0.1
========  ======  ===============  ================  ===============  ================

::

    base:      timing model check slow: PASS (410 items within 5 ps)
               timing model check fast: PASS (410 items within 5 ps)
    revision:  timing model check slow: PASS (410 items within 5 ps)
               timing model check fast: PASS (410 items within 5 ps)
    ECO:       timing model check slow: PASS (410 items within 5 ps)
               timing model check fast: PASS (410 items within 5 ps)

The self-test still fails the check on its slow model with 20 ps more setup at ``se_ready``, in
each of the three layouts (``MISS setup se_ready clk ... diff -20.0 ps``).

A variant with only the final files was tried at commit 3a2e314: a folder ``trial`` beside the
layouts' results, with links to the base outline's ``6_final.def``, ``.gds``, ``.odb``, ``.sdc``,
``_slow.spef`` and ``_fast.spef`` and no nominal extraction or netlist, given to ``make views
check-views variant=trial NUM_CORES=4``. Every view but ``cabac_top.spef`` was written, the make
output said why that one was not, the check passed at both corners, and each view equalled the
base outline's byte for byte, the two models included. The trial's folders were removed
afterwards. The pin tables of the three layouts, made again from the hand-off netlist, equal
those above.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The model's values at the check's point are OpenROAD's flat timing, the timer of the check's
  flat side. The check now shows that the model carries that timing and is read back as written;
  it no longer compares two extractions.
* Setup and hold are single values for an ideal input edge and an ideal clock edge. The chip's
  input transitions do not move them, where the router's tables moved hold at ``ahb_haddr[15]``
  down by 49 ps and setup up by 54 ps at a 0.097 ns input transition. The check reads the models
  at ideal edges, so it cannot see this.
* Clock-to-output is exact at the constraints' load only, and follows the writer's lumped-load
  slope elsewhere. It has no clock-transition axis.
* The ``scan_en`` paths to the eight scan outputs keep the writer's latest table only. The check
  does not read them.
* Writing the two models now takes 4 to 5 minutes a layout on 4 threads, where the router took
  under a minute.
* No ``make signoff`` ran with the new views.
