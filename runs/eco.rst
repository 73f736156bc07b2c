ECO of release 1.1
==================

The tapeout outline takes one late change after release 1.0: a write of ``COMMAND`` with a value
other than 1 or 2 is answered with ERROR and changes nothing in any thread (Interface document,
Core registers). The frozen RTL, the scan-inserted netlist and every script of release 1.0 stay as
they are, and ``make`` still rebuilds both databases of release 1.0 byte for byte (below). The RTL
and bench changes are patches in ``eco/`` that make applies to a copy in ``build/eco/source``, and
the layout change is a script on the revision's routed database (``flow/eco.tcl``), signed off by
its own configuration (``signoff/cabac_eco.toml``).

The change
----------

The fabric half of the crossing flags a write of ``COMMAND`` with a value other than 1 or 2 as it
holds the access and holds the data's bits 1:0 as 0; the core half takes the flag with the access,
and the register block adds it to the response's error. The release 1.0 decode of ``COMMAND`` sees
a write of 0, which starts and aborts nothing, so the decode itself is unchanged.

A first version compared the value in the register block, in the cycle in which the block decodes
the command, and masked bits 1:0 of the crossing's data there. It was tried on the stage before
this record's version was committed, and the stage's timing put it at -2.49 ns on thread 0's start
paths at the slow corner. Those paths had +0.44 to +0.50 ns at sign-off in release 1.0 (worst start
point ``u_crossing.addr[10]``), and the compare put the 30-bit zero detect, the mask and a weak
masking gate in series with them::

    u_crossing.wdata[20]$_DFFE_PP_/Q          0.804    3.042
    eco_data_zero_4_gate/Y  (nor4_1)          0.580    3.621
    eco_data_zero_high_gate/X  (and4_1)       0.419    4.040
    eco_data_defined_gate/X  (and3_1)         0.277    4.317
    eco_command_undefined_gate/Y  (nor2b_1)   0.163    4.480
    eco_data_masked_0_gate/Y  (nor2b_1)       1.191    5.672    116 fF, 1.49 ns slew
    ...
    u_core.thread[0].u_state.word_low[4]/D            12.362    slack -2.494

No gate on that path can be bought back, because the command is decoded in the first cycle after
the crossing hands it over. The fabric half holds the access long before the core takes it, and
the AHB data reaches the holding registers with 4.74 ns to spare at the slow corner in release 1.0,
so the compare moved there with a register for the flag in each half. The change then leaves the
thread start paths alone.

Extraction at the stage
-----------------------

The stage times on wires extracted as sign-off extracts them. laypnr's own extraction of the
revision of release 1.0, with the same rules file, carried a median of 6.5% more capacitance per
net than sign-off's, and its timing put the worst setup ends 10 to 121 ps and the hold ends 8
to 24 ps away from sign-off's. OpenROAD's extractor, run on the final DEF with the kit's rules and
the technology LEF's via resistances, wrote a SPEF equal to sign-off's slow extraction of the same
layout line for line (the date aside) once the capacitance unit is set to 1.12, and laypnr's timer
on that SPEF came within 2.4 ps of sign-off on those ends:

======================================================================  ========  ========  ========
end (release 1.0 revision, functional mode)                             sign-off  laypnr    laypnr
                                                                                  own RC    OpenROAD
                                                                                            RC
======================================================================  ========  ========  ========
setup, slow: line buffer 0 ``A_DIN[23]``                                +0.1493   +0.1097   +0.1477
setup, slow: line buffer 0 ``A_MEN``                                    +0.1998   +0.2517   +0.1974
setup, slow: ``candidate_ctx[0][0]``                                    +0.2145   +0.3358   +0.2148
hold, fast: bitstream buffer 2 ``A_DIN[19]``                            +0.1084   +0.0949   +0.1087
hold, fast: bitstream buffer 2 ``A_DIN[10]``                            +0.1115   +0.0892   +0.1117
======================================================================  ========  ========  ========

So the stage extracts in OpenROAD (``flow/eco_extract.tcl``), writes a copy of the extraction for
each corner with the capacitance unit at 1.12 (slow) and 0.88 (fast) as sign-off does, and times
and repairs in laypnr, one session a mode and corner with that corner's libraries alone.

The stage
---------

``make eco`` (the same as ``make final variant=eco``) runs these steps on the revision's routed
database under the revision's flow settings:

#. Fill cells come out, the places and placement status of every cell and the pins of every net
   are noted, and an incremental global route is opened.
#. The new cells are made and connected by name: registers by their names in the patched RTL, the
   AHB data behind each port's input buffer, and the scan chains by their scan inputs. Each cell
   goes first to the middle of the cells that drive it.
#. Each new register joins a chain after the nearest register of its half whose output drives a
   scan input directly (``hold_write`` before ``fabric_addr[4]`` on hclk, ``wdata[8]`` before
   ``wdata[30]`` on clk) and takes that register's reset tie and scan enable. Its clock is the
   nearest leaf of the same root with room under the kit's fanout limit of 8.
#. Every cell of the start database is locked while the detailed placer finds legal sites for the
   new ones, and gets its own status back afterwards.
#. The wires of every net whose pins changed are removed, the incremental global route closes and
   the detailed router routes them, with the antenna check after it. Fill goes back into the free
   sites.
#. The chains are traced from each ``scan_in`` to its ``scan_out`` and their lengths printed for
   the scan shift simulation.
#. Rounds of the flow's final report, the extraction and the timing sessions follow. Functional
   setup at the slow corner and hold at the fast corner are repaired toward the revision's
   sign-off figures of release 1.0 less 10 ps (+0.1393 and +0.0984 ns), and a shift end below 0
   fails the stage. No round needed a repair.
