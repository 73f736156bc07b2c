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
