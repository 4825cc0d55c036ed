desman_lmu, routed ECO on m2's route: trials e11 and e12, run m3
================================================================

Run m2 (commit 9cb77d3, see the run record of m1 and m2) met the margin target at the top, with the clock
gates' early clock modelled at placement, margins refitted on g3 and a 1.0 ns slew limit in the placement
repair, but its top failed sign-off on ``cmd_ready`` (-0.405 ns) and on four clock gate enables of the
command port (-0.062 ns), and its flat timing failed setup (-0.459 ns) and hold (-0.009 ns). The flow
repeats exactly up to the routed ECO, so the ECO was tried on copies of m2's routed database (``make
do-5_3_fillcell`` at 12 threads, as the flow's stage) before a full run.

What m2's ECO left
------------------

m2's final database, timed with its sign-off slow SPEF, has both failing classes starting at
``h_bank[35]``. Its ``sg13g2_buf_2`` (``fanout9840``) drives 165 fF to six loads (0.47 ns, slew 0.53 ns)::

     1    0.007    0.076    0.335    3.293 ^ u_cmd_port/h_bank[35]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     6    0.165    0.529    0.470    3.764 ^ fanout9840/X (sg13g2_buf_2)
     8    0.125    0.130    0.421    4.184 ^ u_scheduler/fanout9838/X (sg13g2_buf_8)
     ...
     2    0.225    0.091    0.180    6.779 ^ fanout5733/X (sg13g2_buf_16)
     2    0.106    0.078    0.196    6.976 v u_scheduler/_3184_/Y (sg13g2_inv_16)
     1    0.051    0.340    0.341    7.317 ^ u_scheduler/_3187_/Y (sg13g2_nor2b_2)
     1    0.043    0.066    0.262    7.579 ^ wire_split_116373/X (sg13g2_buf_8)
     1    0.018    0.036    0.135    7.714 ^ output5152/X (sg13g2_buf_8)
                                     -0.454   slack (VIOLATED)

With ``fanout9840`` set to ``sg13g2_buf_8`` on that database (wires as extracted), ``cmd_ready`` read
-0.11 ns and the gate enables +0.28 ns and more. The ECO had estimated the path at -0.192 ns at the end of
its repair and read -0.409 ns once routed and extracted. Several of the path's gates are already at the
kit's largest strength for their function (``nand3_1``, ``o21ai_1``, ``nor2b_2``), so sizing alone has
little left. The path also detours: ``fanout5733`` in the scheduler (1,691, 1,372 um) drives
``_3184_``, a ``sg13g2_inv_16`` placed at (1,080, 1,501) for its other load, whose output runs back east to
``_3187_`` at (1,552, 1,508), 944 um further than the straight way. g3 has nearly the same placement there
(``_3184_`` at 1,093, 1,508 um) and met ``cmd_ready`` by +0.091 ns.

The flat hold miss was ``cmd_wdata[297]`` into ``h_wdata[297]``: the ECO resized the port's input buffer
for its capacitance after the hold repair, which sped the path. The flat timing also counts input delays
from the mean clock arrival of all registers, the partitions' included, 0.026 ns earlier at the fast
corner than sign-off, which counts from the top's registers alone (1.062 against 1.088 ns): sign-off read
the path at +0.018 ns, the flat timing at -0.009 ns.

Trial e11: a second round, the resize before the hold repair
-------------------------------------------------------------

e11 (commit 7d32757 on m2's route) changes three things in the ECO:

- a second round, which resizes and swaps pins alone (``TOP_ECO_LATER_SEQUENCE = sizeup,swap``) on the
  first round's extracted wires, to a margin of 0.1 ns (``TOP_ECO_LATER_MARGIN``);
- the drivers near their capacitance limit are resized ahead of the hold repair, not after it;
- the hold margin is 0.06 ns, not 0.03 ns, for the flat timing's earlier input reference.

=========================================  ==========================  ==========================
figure (the ECO's own timing)              m2                          e11
=========================================  ==========================  ==========================
routed, before the ECO                     -0.593 ns, TNS -16.56       same
round 1, repaired (estimate)               -0.192 ns                   -0.192 ns
round 1, routed and extracted              -0.409 ns, TNS -0.53        -0.371 ns, TNS -0.46
round 2                                    --                          15 resized, 15 pins swapped
round 2, routed and extracted              --                          -0.368 ns, TNS -0.37
hold, fast corner, at the end              +0.022 ns                   +0.056 ns
=========================================  ==========================  ==========================

Timed with its own extraction at the slow corner's capacitance, e11's final database still misses
``cmd_ready`` by 0.417 ns, now from ``h_write`` through eight buffers of its fanout tree and the same
``_3184_`` detour. The second round gains little: the gates on the path have no larger size in the kit.

Trial e12: copies of gates on detours, and why its result was false
--------------------------------------------------------------------

e12 (commit 9087117) adds to e11 a copy of each gate that a worst path detours through
(``clone_detours`` in the ECO, ``TOP_ECO_DETOUR = 50 300 0.2``). After the first setup repair, on the 50
worst paths below 0.2 ns, a combinational gate that drives the path's next gate and other loads, and
whose place lengthens the way from its own driver to that gate by more than 300 um, gets a copy halfway
between the two, for that load alone; a gate of strength above 4 is copied at strength 4. The setup
repair then runs again. On m2's route it made two::

    eco: u_scheduler/_3184_ (sg13g2_inv_16) copied as detour_copy_1 (sg13g2_inv_4) for u_scheduler/_3187_/A, detour 944 um
    eco: fanout16244 (sg13g2_buf_16) copied as detour_copy_2 (sg13g2_buf_4) for fanout12969/A, detour 308 um

=========================================  ==========================  ==========================
figure (the ECO's own timing)              e11                         e12
=========================================  ==========================  ==========================
round 1, after the copies (estimate)       --                          +0.301 ns
round 1, routed and extracted              -0.371 ns                   -0.126 ns, TNS -0.13
round 2: cells, nets routed again          31 cells, 100 nets          14 cells, 28 nets
round 2, routed and extracted              -0.368 ns                   +0.106 ns, TNS 0
hold, fast corner, at the end              +0.056 ns                   +0.060 ns
stage time (s)                             1,991                       1,942
=========================================  ==========================  ==========================

These figures are false. The step moved each load with the timer's ``disconnect_pin`` and
``connect_pin``, and both load pins, ``u_scheduler/_3187_/A`` and ``fanout12969/A``, ended undriven in the
database (sign-off's structure check below), so the timer dropped the paths through them. The likely cause
is that ``connect_pin`` was given the load's pin object where it takes a path name; it was not traced
further. The probe of e12's final database read ``cmd_ready``'s worst path from ``accept_enable`` straight
into ``_3187_``, which should have given it away; it was taken for the copy's effect, and run m3 started
on it. Sign-off found the fault (below).

With the load moved through the database instead (``dbITerm`` disconnect and connect, checked by reading
the load pin's driver back), the copy of ``_3184_`` alone, timed on m2's final database with placement
parasitics before and after, took ``cmd_ready`` from -0.12 ns to -0.04 ns: a gain of 0.08 ns, against
e11's routed -0.368 ns. The copy of ``fanout16244`` was not made in that probe, since the path through it
was not among the 50 worst below 0.2 ns there. The corrected step was not run in a full flow.

Run m3
------

m3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of branch ``m3`` at 9087117 (tag
``run-m3``), started at 15:54 and in sign-off at 17:35; its flow is m2's with e12's ECO. It repeated m2 up
to the routed ECO (the placement and tree repairs match line for line) and e12's ECO to the digit. The
partition gave SIGNOFF PASS, as in g3, m1 and m2. The top::

    FAIL  structure    5 of 6 items passed
          fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": fanout12969.A, u_scheduler._3187_.A
    FAIL  gatesim      11 of 22 items passed
          fail final/test=workload,seed=1: ... cmd_ready did not rise after the core reset release
    FAIL  equiv        4 of 6 items passed
          fail outputs: 1 of 555 outputs differ from the synthesised netlist: cmd_ready
          fail registers: 211 of 7051 registers' next states differ from the synthesised netlist: u_cmd_port.h_wdata[216], ...
    FAIL  constrained  17 of 19 items passed
          fail endpoints/func: 4 endpoints are unconstrained: u_cmd_port/u_command_gate/u_cell_clone_12/GATE, ...
    SIGNOFF FAIL desman_lmu (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, power, ir, constrained

DRC, LVS, antennas, routing, electrical and slack passed; the slack figure (+0.092 ns) times a netlist
with two loads cut off and says nothing. ``power`` and ``ir`` stopped because the workload bench fails on
the final netlist. m3's own checks ran to their end (18:00). The margin check passes at both
levels, and stands, since it reads the databases before the routed ECO, which are m2's. The reset, scan,
floorplan and clock balance checks pass. The flat timing passes and the top's correlation reads 31 of 500
paths outside 5% (worst 1.314), but both time the netlist with the two loads cut off, and the idle power
check fails on the workload bench, so none of these three is a figure of the design.

What m3 decided
---------------

- Main keeps g3's flow, which gives SIGNOFF PASS. None of e11's or e12's changes is on main: e11's second round and
  hold margin gained 0.04 ns on ``cmd_ready`` and were not taken through sign-off on any route, and e12's step was
  faulty.
- ``cmd_ready`` on m2's placement needs more than the routed ECO can give: about 0.4 ns over a path whose
  gates are at the kit's largest size, behind an eight-buffer fanout tree of ``h_write`` and a 944 um
  detour worth 0.08 ns. m2's placement repair had already ended with ``cmd_ready`` as its worst endpoint
  (-0.135 ns with ideal clocks), so the miss is decided at placement, not in the ECO.
- Any step of the flow that edits connectivity must read the edit back before the timer is trusted; the
  sign-off structure, equivalence and gate-level checks caught this one, and would catch it again.
- The margin target stays open after a fourth attempt: m2 and m3 met it (their databases before the ECO
  are the same), but neither top gave SIGNOFF PASS.
