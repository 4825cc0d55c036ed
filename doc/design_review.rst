desman-lmu design review
========================

The plan was reviewed before design work by working concrete cases through it: ordinary traffic, limits,
errors and mode changes, and the budgets. Every fault that could be shown with a failing case was fixed in
the plan, and each one is covered by a test or a run. Rows 12 to 15 come from a second reading of the plan
after the fixes. Rows 16 to 19 come from a review of the wider spine (1,150 um in place of 850 um) that
run t16 called for, in which the cases were worked by hand and three geometric figures were read off the
first placement of the new floorplan. Rows 20 to 24 come from reading the routed top of run o4, and each
changed the plan, the RTL or the sign-off set-up. Rows 28 to 35 come from reading release 1.1 (run g3) and
run m2, and went into release 1.2 (run h2). Rows 36 to 39 come from reading every path that h2's correlation
check put outside 5%, and went into release 1.3 (run r3). Rows E1 to E4 come from a review of the plan
of ECO 1 (release 1.4), in which cases were worked by reading that plan, release 1.3's interface
description and release 1.3's RTL of the register port and the scheduler. Row 40 comes from working a core
reset through release 1.3's register port edge by edge, against the reset rules of the interface description,
and row 41 from tracing, after the mend, every register that the core reset does not clear. Row 41 went
into release 1.3.2 (run n1). Row 42 comes from a stricter form of the kit's antenna deck run on release
1.3.2's top GDS, and row 43 from a one-line change to the scheduler's reset that every test then passed.
Both went into run d1.

Bench runs are named by their ``+test`` argument. Flow runs are recorded with the other runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A core reset alone breaks the register handshake. A read of A is acknowledged, ``rst_n`` pulses while
       ``reg_ack`` is high and clears the core's acknowledge level, the core leaves reset, still sees the
       request and performs A again, and the register side takes the second acknowledge for the next request
       B. From then on every access completes on the previous one's acknowledge with its data.
     - serious
     - All handshake state, the core-side request synchronizer and acknowledge level included, is in the
       register port's reset domain. ``rst_n`` only stops the engine from starting. The holding registers
       have no reset.
     - ``test=reset_core`` at each handshake phase with a request in the first cycle after. Murphi model
       ``lmu_regport`` (clearing the acknowledge on ``rst_n`` fails it).
   * - 2
     - A hold leaves a standing backlog. With one private load a cycle and ``rd_ready`` low for 6 cycles at
       ``REQ_DEPTH`` 4, the request queues fill to 4. Afterwards one pass enters and one leaves each cycle,
       the queues stay at 3 and are never bypassed again, so private loads return in 9 cycles and four-pass
       loads in 12 for as long as traffic lasts.
     - serious
     - After a hold falls the scheduler issues only into empty request queues. The latency figures are
       stated for commands accepted with no hold up and empty queues, which at the ports means
       ``REQ_DEPTH`` + 1 cycles after the last stall.
     - ``test=backpressure``: latency of commands accepted after the drain. Murphi model ``lmu_pipeline``
       (exact latency at ``REQ_DEPTH`` 2, 3 and 4, and a miss one cycle earlier).
   * - 3
     - A 600 um spine cannot carry the top's buses and flops. Just above mid-height about 1,970 wires
       cross, 79% of the Metal2 and Metal4 tracks before the grid's via stacks, and about 6,200 top scan
       flops with their logic need about 0.55 mm², half the spine.
     - serious
     - The top's command, pattern, scheduler, forward, butterfly and return logic form one cluster in the
       north half of the spine, with a point-to-point bus to each quad (about 1,400 wires at the worst cut).
       The spine is about 850 um and the die about 2,750 x 1,845 um.
     - Top global route at the first full placement: congestion map and overflow in the run record.
   * - 4
     - ``cmd_*`` to H cannot hold the pattern read and the conflict matrix. 7.142 - 2.9 - 0.21 = 4.03 ns,
       less setup (0.32 ns) and 5% OCV leaves 3.53 ns, against 0.91 ns of fan-out of ``cmd_pattern``,
       1.18 ns of 32:1 read, 0.94 ns of prefix compares and merge gating and 0.34 ns of load mux, about
       3.75 ns with wire.
     - serious
     - Only the pattern's 64 bank bits and the 120 address-equality bits are formed ahead of H. The
       conflict terms are formed from H in its own cycle, which brings H to ``cmd_ready`` to about 4.05 ns
       of its 4.43 ns.
     - Placed timing of the top at the slow corner, both paths in the run record.
   * - 5
     - A context access is not one cycle. A read of register 0x2B goes top register, quad input register,
       quad output register, top register, so its data is ready four edges later and a one-cycle engine
       acknowledges stale data. A combinational path through the quad would need 5.0 + 5.0 ns of port
       delay in a 7.142 ns period.
     - moderate
     - The engine keeps the quad's clock enabled and acknowledges when the quad's registered answer has
       come back (about five cycles). No path goes through a partition from pin to pin.
     - ``test=regport``: context reads back to back with traffic, each against the last write.
   * - 6
     - Reset synchronizers shift with the chains. With every flop a scan flop, the first 0 shifted through
       the core reset synchronizer's last stage clears all sixteen core chains. The same holds for
       ``reg_rst_n`` and chain 16.
     - moderate
     - Every synchronized reset is forced inactive while ``scan_en`` is high. Reset synchronizer flops and
       the first stages of crossing synchronizers stay out of the chains.
     - Scan shift simulation through every chain on the final netlists. ``signoff`` crossings in ``shift``.
   * - 7
     - The handshake budgets were stated as 4.0 and 4.4 ns, the whole windows, although H's setup and the 5%
       derate take about 0.5 and 0.2 ns from them.
     - moderate
     - Budgets restated as windows with their logic share (3.5 and 4.2 ns).
     - Placed timing of the top, as in 4.
   * - 8
     - The throughput bar is the theoretical peak. 71.68 Gb/s is exactly 512 bits at 140 MHz, so a figure
       counted from first acceptance to last return (1,006 cycles for 1,000 reads) reads 71.25 Gb/s.
     - moderate
     - The figure is the commands accepted per cycle over a steady window after the first return, times
       512 bits, over the clock period.
     - ``test=workload`` prints ``FIGURE throughput_gbps``, checked by ``signoff`` against 71.68.
   * - 9
     - Circular addresses outside twice the length. Base 250, length 10 and offset 25 give address 9,
       outside the window.
     - minor
     - The interface description states the one-wrap rule and what larger offsets give.
     - ``test=private`` with offsets up to 255.
   * - 10
     - West-edge pins are tight. About 80 register-port and status pins fit the 25 um channel mouth only at
       one pin per track on Metal3 and Metal5.
     - minor
     - Pins on both layers at the channel mouth, wires in the channel. The pin script reports the tracks it
       used.
     - Top placement and global route of the channel, in the run record.
   * - 11
     - The return skid has no margin. With the hold registered once in the top and once in the quad, two
       returns arrive after the hold is set, and a third is already on its way while the read return
       register stalls.
     - minor
     - The skid is derived from the hold loop: three entries behind the read return register, and two in
       each quad return queue.
     - ``test=backpressure`` with ``rd_ready`` toggling every cycle and low for long spells. Murphi model
       ``lmu_pipeline`` (a skid of two and a return queue of one both overflow).
   * - 12
     - The ``cmd_ready`` budget and the clock insertion delay. H launches ``cmd_ready`` when the clock
       reaches it, about one insertion delay after the clock pin. If the 2.5 ns output delay counted from the
       clock pin, the 4.43 ns window would lose that delay and the conflict logic would no longer fit.
     - moderate
     - The port budgets count from the mean clock arrival at the registers, so the constraints remove the
       insertion delay from every port window and only the skew from the mean remains. The design also
       registers ahead of H what it can (bank bits, address equality, the issue decision).
     - Placed and routed timing of the top with propagated clocks. ``signoff`` port budgets and skew at
       port registers.
   * - 13
     - A core reset during a context access in progress. The access is on the quad's ``cfg_`` bus, the core
       reset clears the quad and the top's capture register, and the engine waits for an answer that never
       comes, so the register port hangs.
     - serious
     - The engine's progress returns to idle with the core reset while the request and acknowledge levels
       stay. The access starts again after the reset and is performed once, after it.
     - ``test=reset_core`` with a context access in progress. Murphi model ``lmu_regport``.
   * - 14
     - An asynchronous ``reg_rst_n`` cuts off core-side writes. If the register reset cleared the core-side
       handshake flops asynchronously, a context write on a quad's bus would be cut half-way, and a short
       pulse could clear the core side without the register side noticing.
     - serious
     - The assertion is caught by a reset synchronizer in ``clk`` and delivered synchronously. A started
       access finishes, with the address and data it captured at its start, without an acknowledge, and
       the core side clears before the register side leaves reset. A context access that has not yet been
       sent to its quad when the reset reaches the core, such as a context write waiting for the command
       register, is dropped instead.
     - ``test=reset_reg`` during a context access and a pattern write, with a request in the first cycle
       after, and with a context write waiting behind a hold (the bench accepts the old or the written
       value of that context). Murphi model ``lmu_regport``.
   * - 15
     - A core reset in mid-traffic can disturb SRAM words. An asynchronous reset can cut an SRAM cycle, so
       the word being written, and possibly others, may change.
     - moderate
     - None in hardware. The interface description states that bank contents are undefined after a core
       reset, and the reference model does the same.
     - ``test=reset_core``: only words written since the last core reset are checked.
   * - 16
     - The top's share of the IR drop is read where there is none. Each TopMetal2 strap is a supply pin over
       its whole 3,083.52 um, so the sign-off feeds every strap along its length and reads about 0.3 mV.
       TopMetal2 is the kit's top metal, so a chip grid can join the straps only at the east and west die
       edges. Fed there, 24 straps of 2.2 um (20.3 ohm end to end) carrying 1.76 mA from each partition pair
       and 1.94 mA from the spine drop 13.7 mV at the die centre, and 17.0 mV with the top at 79 mW, against
       18 mV.
     - moderate
     - The top's sign-off feeds each supply at both ends of every TopMetal2 strap and nowhere else. The
       integration notes tell the chip to join the straps at the die edges. Fed so, t17 and t18 read 1.497%
       and 1.518% with 2.2 um straps; from t19 the straps are 6 um wide, and t19 read 0.77%.
     - ``signoff`` ir on the top with the edge feed points.
   * - 17
     - The worst north-south cut carries more than the plan's 1,400 wires. On the first placement of the wider
       spine at least 2,401 nets cross y = 1,250 um, 2,200 of them inside the top, since the cluster now runs
       from y = 325 um to the north edge. Under the 1,039 um cluster Metal2 and Metal4 keep 2,995 tracks after
       the grid and the global router's reserves, so the cut is at 80% or more.
     - moderate
     - None in the floorplan, since the global route decides it. The global route of t17 left no overflow
       anywhere and its detailed route converged to no violation in twelve passes (t18 in thirteen). The
       layer use at this cut was not read on its own.
     - Global and detailed routes of runs t17 and t18.
   * - 18
     - The north pin field spreads the address compares. Over the wider spine lane 0's and lane 15's
       ``cmd_addr`` bytes lie 1,061 um apart, against 779 um at 850 um, which adds 0.02 to 0.1 ns to the
       compare of that pair. ``cmd_*`` to H was -0.075 ns at t10.
     - moderate
     - Not made. t17 kept the field across the whole spine, and after its tree 73 of H's
       address-equality registers failed setup. t19 squeezed the field to 830 um in lane order: its placed
       setup improved (-0.23 ns after repair, against -0.477 ns for the placement that t17 and t18 used), but
       the legalization after the placement repair found no site for cluster registers under the field
       (DPL-0017). That failure came from fence members lying outside their fence (row 30). On h2's flow the
       830 um field legalized cleanly (trial p830), but placed at -0.43 ns against -0.07 ns, since the outer
       lanes' data pins move inward and the paths into ``u_quad3`` and the pattern read into H lost more than
       the compares gained (``h_bank`` -0.30 ns, ``cmd_ready`` -0.22 ns). The field spans the whole spine.
     - Placed timing of ``cmd_*`` to H in run t17 and trial p830.
   * - 19
     - The plan said that the four clock branches are equal. From ``clk`` at the north edge they are about
       1,040 um to the north partitions and 1,960 um to the south ones.
     - minor
     - The clocking section says that the east and west branches are equal and the tree builder delays the
       north ones.
     - The own clock-tree check across the partitions on the final layout.
   * - 20
     - The register read of the pattern table crosses the spine twice in one cycle. On o4 the worst setup path
       ran from the register port's ``access_addr[0]``, through the table's 64:1 word select, back into
       ``read_hold[15]`` (-0.416 ns). The same register drove ``cfg_lane`` and ``cfg_thread`` to all four
       partitions, so its first buffer drove about 1 pF.
     - serious
     - The table captures its own copy of the word index when the engine starts and registers the word it
       reads, so a pattern or identification access takes two ``clk`` cycles after the start. The ``cfg_``
       fields have their own register, loaded with ``cfg_valid``. The register port has no latency
       requirement at the core clock.
     - Bench ``reset_core`` with pattern reads and writes at every handshake phase, ``regport``; ``signoff``
       equivalence and timing on the final run.
   * - 21
     - The four partitions leave reset from one flop. Synthesis merges the four ``quad_rst_n`` registers, which
       are equal in function, into one that drives ``rst_n`` of all four partitions, up to 1.9 mm apart.
     - moderate
     - Synthesis keeps the four registers apart, by a keep attribute set by query, and placement moves each
       beside its partition's ``rst_n`` pin.
     - The synthesis script's count assertion; the placement log lists each register's site; four-state reset
       simulation.
   * - 22
     - The partition's timing view hides setup misses into the partition. ``write_timing_model`` writes each
       input's setup and hold as one figure at a ``sg13g2_buf_4`` slew, without derates. Top nets bring up to
       1.1 ns of slew to a partition pin, where the partition's first delay cell then takes 1.05 ns in place of
       0.6 ns. On o4 the worst path into ``u_quad0`` read -0.004 ns with the view and -0.375 ns flat.
     - serious
     - The view's input checks are measured again with derates at the kit's table slews and written as slew
       tables.
     - Flat timing against sign-off on the final run.
   * - 23
     - Sign-off and the flow time with different cell libraries. The sign-off command's default is the flow
       platform's copy of the cell Liberty (revision 0.1.3), while synthesis, the repairs and the flat check
       read the installed kit's (0.1.4), which times o4's worst path 0.125 ns slower.
     - moderate
     - Both sign-off configurations name the kit's cell Liberty for every corner.
     - Flat timing against sign-off on the final run.
   * - 24
     - ``cmd_pattern`` into ``h_bank`` spends its window in the select tree and in strength-1 select gates
       that the placement repair left alone (o4: -0.384 ns).
     - moderate
     - The plan budgets the path by stage. A fence of its own for the table under the ``cmd_pattern`` pins was
       not kept (run p2, no legal site for the band's cells). The RC rows of each level are fitted on that
       level's sign-off extraction, so that the placement repair sees the path. The path closes in the
       routed ECO: the select inverters move to the centre of their trees' leaves and hang on the port
       buffer's net, and the repair reads the port budgets after its extraction (row 25). g3: +0.028 ns.
     - Placed and routed timing of the path in the final run.
   * - 25
     - The routed ECO repaired setup against port budgets that were too easy. The budgets count from the
       register whose clock arrives at the mean of all registers, which the constraints find when they are
       read. The ECO read them before its extraction, and took a register that, with the extracted wires,
       was clocked 0.085 ns before the mean: on f1's final database the ECO's timing read -0.184 ns, and
       -0.269 ns with the constraints read after the extraction (sign-off: -0.252 ns).
     - serious
     - The ECO reads the constraints again after each extraction. With that, the select inverters of
       ``cmd_pattern`` moved to the centre of their trees' leaves and hung on their port buffer's net, the
       ECO's estimate on f1's route went from -0.183 ns to +0.172 ns.
     - The ECO trials e2 to e10 on f1's route and the sign-off of runs g1 to g3.
   * - 26
     - Placement times the clock gates with ideal clocks, while the built tree clocks each gate's clock pin
       0.68 ns on average before the top's registers (g3, 177 gates, 0.35 to 0.94 ns). Five of g3's twelve
       margin endpoints were gate enables. The margin fit also listed a failing endpoint by a lesser
       passing path and sampled only the 500 worst endpoints, which at g3's placement spanned 0 to 0.095 ns.
     - serious
     - The fit now lists each endpoint by its worst path and samples 4,000 endpoints at the top, and
       placement takes the worst loss. Run m1 (tag ``run-m1``) times the gates' clock pins 0.68 ns early until the tree
       is built and uses the refitted margins (placement 0.74 ns); m2 adds a 1.0 ns slew limit at
       placement. m2 met the margin target, but neither run's top gave SIGNOFF PASS, so main keeps g3's flow and
       margins. On m2's placement the routed ECO could not close ``cmd_ready`` (trials e11 and e12, run m3,
       whose top failed sign-off): the miss is decided at placement, where m2's repair already ended with
       ``cmd_ready`` as its worst endpoint.
       Release 1.2 (run h2) takes these margins and the early clock, with the table words' gates at their
       own 0.76 ns, and gives SIGNOFF PASS with no margin endpoint.
     - ``make check-margin-endpoints`` on runs g3, m1 (4 endpoints), m2, m3 and h2 (none).
   * - 27
     - One RC row cannot serve the top's long nets and its short ones. The signal row's resistance (0.80
       ohm/um) carries the vias of short nets, so long nets on Metal4 and Metal5 are estimated up to 7% slow,
       while the routed ECO's select trees extract up to 10% heavier than their estimate.
     - moderate
     - Not fixed. Scaling the signal resistance on g3's final netlist left at least 36 of 500 paths outside
       5%, and a 500 um wire bound at placement (trial h2e) cost 0.27 ns there. h2 has 22 and 43 paths
       outside. The fifth attempt removed the weak drivers and the top's lone ``rst_n`` wire (rows 36 and
       37): r3 has 10 and 35. The rows refitted on r3 leave 10 and 43, so they are not committed. The
       target stays open, with five attempts listed in ``signoff/pending``. r5, which also buffers the
       partition's weak gates, has 1 and 36, and fails two other own checks.
     - ``make check-correlation`` on g3, m1, m2, h2, r3 and r5; the scaling study in the run record of m1 and m2.
   * - 28
     - ``cmd_ready`` shared the scheduler's conflict result with the pass choice. In m2 that result passed a
       ``sg13g2_inv_16`` placed 600 um west for its other load, 944 um further than the straight way, on
       gates already at the kit's largest strength, and ``cmd_ready`` missed sign-off by 0.405 ns.
     - serious
     - The RTL gives ``cmd_ready`` its own copy of H's bank indices and flags, kept in synthesis on both
       sides, and a conflict check that drives only ``cmd_ready`` and the stall register. The RTL asserts
       that the copy equals H and that ``cmd_ready`` equals the load condition. Placing the cone beside the
       pin cost the pattern read 0.2 ns (trials h2t to h2d), so global placement places it.
     - bench on RTL and netlists, equivalence and mutants in sign-off; ``cmd_ready`` +0.033 ns in h2.
   * - 29
     - The partition's slow and fast views were written from the flow's typical extraction, so the top timed
       every partition boundary with nominal capacitance at every corner.
     - moderate
     - The partition's sign-off runs first, and each corner's view reads that corner's sign-off extraction.
       On g3's top the worst hold out of a partition fell from +0.149 to +0.130 ns; the top's worst hold,
       an input path, did not move.
     - runs h1 and h2; sign-off of g3's top with both sets of views.
   * - 30
     - The first legalization in the fences failed in every run from t21 (DPL-0017), and the fallback released
       the fences. Members that lay across a fence's edge, where regroup had given them to the fence, had no
       site: the legalizer searches only inside the member's fence.
     - moderate
     - Every member is moved inside its fence before each legalization. The fences now hold through
       placement (h2: 118 members moved, no failure).
     - the placement log of every run (``regroup:`` lines, no DPL-0017).
   * - 31
     - The flat timing counted port delays from the mean clock arrival of every register of both levels,
       0.026 ns earlier than sign-off at the fast corner, which failed g1's flat ``cmd_ready``.
     - minor
     - The flat timing counts from the top's own registers, as sign-off does (h2: flat +0.033 and
       +0.046 ns, sign-off the same).
     - ``make check-flat-timing`` on h1 and h2.
   * - 32
     - The south partitions' ``ctl_clk_en`` registers stood 640 to 770 um from their pins, so the long wire
       used the half period of the partition's input.
     - minor
     - The registers and their inverters are placed beside the pins.
     - sign-off of h2 (``slack``).
   * - 33
     - A register standing alone beside a partition pin hung on a tree buffer up to 1,055 um away, with
       173 ps of clock slew at the typical corner against 150 (h1, ``quad_rst_n[3]``).
     - serious
     - After the tree, every register clock pin more than 400 um from its tree buffer gets a buffer beside
       it (10 in h2).
     - sign-off of h2 (``clocks``).
   * - 34
     - The hand-off netlist left out the antenna diodes, through whose pins the sign-off extraction runs 181
       top nets, so the read-back cut those RC trees and read ``cmd_addr[80]`` hold 0.139 ns short (g3's
       -0.000 ns).
     - moderate
     - The hand-off netlist keeps the diodes, and the read-back fails on a partially annotated driver.
     - ``make handoff-readback`` on h2, and ``make handoff-readback-diodes-case``.
   * - 35
     - ``hold_cells.txt`` was generated but read by nothing.
     - minor
     - The hold repairs of both levels read their delay cells from it.
     - runs h1 and h2.
   * - 36
     - Gates of strength 1 or 2 drove long nets at both levels, so the error of the one estimated
       capacitance a micron decided their delay: 38 of h2's 65 paths outside 5% (the partition's input
       buffers, the top's address compares and return reads).
     - moderate
     - The placement repair sizes the driver of every signal net longer than 100 um in the partition and
       400 um at the top to strength 8, or to its function's largest, ahead of the timing repair. The set-up
       document derives the limits. Buffering the gates that have no such size (runs r4 and r5) left 1 path
       outside in the partition, but grew it beyond its floorplan's growth table, and is not on main.
     - ``make check-correlation`` on r3 (10 and 35 outside) and r5 (1 and 36); the what-if on h2 in the run
       record of release 1.3.
   * - 37
     - The port ``rst_n`` drove 1,120 um of Metal2 alone to its buffer beside the core reset synchronizer,
       the top's worst estimate (1.246), with 0.489 ns of its port budget to spare in h2.
     - moderate
     - The synchronizer and the port buffer are placed beside the pin, and ``core_rst_n`` is repeated from
       beside the synchronizer to the centre of its loads. In r3 the first repeater stood 428 um from the
       synchronizer's gate, and nine recovery paths came out 5 to 7% slow as estimated. Run r5, with the
       first repeater beside the gate, has none of them, but is not on main (row 36). Reset behaviour is
       unchanged.
     - sign-off of r3 and r5 (``rst_n`` recovery +0.949 and +0.795 ns), ``make check-reset``, the bench's
       ``reset_core``.
   * - 38
     - The top's own Liberty views were written from the flow's nominal extraction at every corner, so
       their clock tree paths (0.36 to 2.36 ns at slow in h2) fell short of sign-off's arrivals.
     - moderate
     - Each corner's view reads that corner's sign-off extraction, so the top's sign-off runs first
       (1.99 to 3.01 ns at slow in r3).
     - ``make handoff`` and ``make handoff-readback`` on r3.
   * - 39
     - The partition's ``rst_n`` recovery paths were estimated fast (0.949): the reset tree's last stages
       drive fanout-8 nets routed at 1.3 to 1.7 times their pin span, with most of their capacitance
       from coupling.
     - minor
     - The strength-8 drivers of row 36 cover them. None of them is outside 5% in r3.
     - ``make check-correlation`` on r3.
   * - E1
     - A count cannot reach its stop in a bench. 0xFFFFFFFF takes 4.29e9 events, 30.7 s at 140 MHz. If a
       write could only clear a count, the stop branch and the top bits would never toggle, so coverage would
       miss them and a mutant that lets a count wrap would survive.
     - serious
     - A write of D sets the count to D, so a test can start a count near its stop.
     - ``test=counters``: carries from 0x00FFFFFE and 0x7FFFFFFD, then both counts written to 0xFFFFFFF0,
       24 events of each kind, both read 0xFFFFFFFF and stay there after three more commands, and a write of
       0 clears them. Coverage and mutants in the ECO's function run (``make eco1-function`` on the final RTL
       patch: 30 of 30 and 20 of 20 control mutants caught).
   * - E2
     - Locked fill leaves no site. Release 1.3's final top is filled (about 21,000 um² of fill in the
       register port's column). With every start cell locked the new cells find no site, and removing fill
       would count as removing start cells. A wire of an untouched net that blocks a new pin cannot move
       (DRT-1231 seen before).
     - serious
     - The ECO removes the fill before the new cells are placed and puts it back after the routing. Fill is
       excepted from the lock, and fill and antenna diodes are not counted in the cells added. An untouched
       net whose wire blocks a new pin may be rerouted and is listed by name.
     - The ECO's run: the ``[frozen]`` check of its sign-off with the fill excepted, and ``cells_moved`` 0.
       Not yet run on a layout: runs u1 and u2 stopped before the ECO's GDS (run record of ECO 1), so the
       row stays open. The box reroute moves 5,752 start nets, listed by the layout change.
   * - E3
     - The nearest clock leaf is often gated, and one gate cannot drive 64 flops. A leaf behind
       ``u_access_gate`` clocks only during a register access, a ``sg13g2_slgcp_1`` into about 250 fF gives
       about 1.0 ns of slew, and the release splits every gate above 48 registers.
     - moderate
     - Two gates of 32 flops, each with four ``sg13g2_buf_4`` leaf buffers of 8 flops, each joined to an
       ungated net of the ``clk`` tree whose arrival is early by a gate and its buffers. Hold is repaired on
       the new paths only.
     - ``signoff`` clocks and electrical on the ECO's top, and the own clock-tree check's arrivals of the new
       flops. Not yet run on a layout (runs u1 and u2), so the row stays open. In u2 both gates joined
       ``delaynet_43_clk`` (2.178 ns against a target of 2.164 ns at slow).
   * - E4
     - The counters' gates are closed during a core reset. With an enable of event or write, a core reset
       asserted before its synchronizer has ever released gives the 64 flops no reset edge in simulation, so
       reads of 0xC2 and 0xC3 return X.
     - moderate
     - The enable also holds while the core reset is asserted, as for every other gate in front of reset
       registers.
     - Four-state reset simulation on the patched RTL and the ECO's netlist, whose bench reads both
       counts after the reset (``make checks-eco1``). ``test=reset_core`` and ``test=counters`` read both
       counts in the first access after each core reset. Not shown: a copy without the reset term in the
       enable still passes the RTL simulation, because the counters' reset is asynchronous, so the term
       rests on the release's rule and not on a failing case.
   * - 40
     - A register read done as the core reset falls can be acknowledged with a word made of two values. Write
       0x89ABCDEF to 0x80 and read 0xC0, which leaves 0x4C4D5531 in ``read_hold``, then read 0x80 and let
       ``rst_n`` fall just before the edge that ends the engine's ``READ`` cycle. The acknowledge level and
       ``read_hold`` have no reset and load at that edge from the engine's state, which the reset is
       clearing, so the acknowledge can settle high while some bits of ``read_hold`` keep 0x4C4D5531 and the
       others take 0x89ABCDEF. For 0xC1 to 0xC3 the answer itself is cleared at the same instant. RTL
       simulation orders the reset and the edge one way or the other, and the sign-off crossing check does
       not judge reset-domain crossings.
     - serious
     - The done edge loads ``read_hold`` and enters a state ``DONE``, and the acknowledge level rises from
       ``DONE`` one edge later. A reset that can mix ``read_hold`` at the done edge has cleared ``DONE`` by
       then, so the access is performed again after the reset and refills ``read_hold`` before any
       acknowledge. The plan's section Register port and reset domains gives the condition on the reset's
       spread.
       ECO 1's patch carries the same engine.
     - ``make check-reset-race``: the register port's netlist with ``rst_n`` unknown around the done edge
       of a pattern, a status and a context read, and around each earlier edge of the engine, on ECO 1's
       copy also a counter read (``make check-reset-race-eco1``). It fails with the acknowledge at the done
       edge (``make check-reset-race-case``). The edge that ends ``DONE`` is run but not judged there,
       because a four-state simulation cannot settle a flop (row 41 covers that edge). Murphi model
       ``lmu_regport`` (a reset inside the done edge). ``make check-reset-done`` on the routed top: +6.569 ns
       at slow and +6.674 ns at fast in run n1, and -0.573 and -0.468 ns with the acknowledge taken at the
       done edge (``make check-reset-done-case``).
   * - 41
     - After the mend of row 40, release 1.3.1's acknowledge level samples ``DONE``, which the core reset
       clears asynchronously, so a reset that falls at the edge that ends ``DONE`` can leave it metastable.
       If it settles at 0 after the acknowledge synchronizer's first stage has taken it as 1, ``reg_ack``
       rises for one ``reg_clk`` cycle with the first attempt's whole word and falls while ``reg_req`` is
       still high, so the request level is not cleared. The access is then performed again after the reset,
       and its acknowledge completes the next request, whose write is lost.
     - moderate
     - ``ack_taken`` samples ``DONE``, and the acknowledge level takes ``ack_taken`` one edge later, so only
       ``ack_taken`` can be undecided and it has a full ``clk`` cycle to settle before the flop that
       ``reg_clk`` samples. The acknowledge level's input depends on no register that the core reset
       clears. The acknowledge comes one ``clk`` cycle later, still within the bound of the fifth
       ``reg_clk`` edge, and a core reset after the core has taken its acknowledge now gives ``reg_ack``
       within four ``reg_clk`` edges (interface description, ``rst_n`` alone). ECO 1's patch carries the same
       change. Tracing the whole design found ``rd_data`` as the only other register without the core reset
       that loads from it and leaves the clock, and it is read only with ``rd_valid``, which the reset clears
       at once.
     - ``make check-reset-settle``: the port's netlist with flops that settle late, a core reset at the edge
       that ends ``DONE`` and a ``reg_clk`` edge in the settling time. It fails on release 1.3.1's port and
       with ``make check-reset-settle-case`` (one-cycle ``reg_ack``, second acknowledge, write lost), and
       passes on the mended port and on ECO 1's copy. ``make check-reset-crossing`` on the flattened RTL
       (case: the level loaded from ``DONE``). ``make check-reset-done`` fails if a path through a clear pin
       reaches the acknowledge level's input. It failed so on run k1's top and passes on run n1's. Murphi
       model ``lmu_regport`` with an identifier for each access. Bench phases 6 and 7 of ``test=reset_core``
       (a reset in each of the two cycles after the core takes its acknowledge).
   * - 42
     - Nets from the top into a partition input break the antenna rule in the GDS, where the metal and gates
       inside the partition count. In release 1.3.2, five inputs of ``u_quad0`` (``req_wdata[36]``, ``[34]``,
       ``[42]``, ``[44]`` and ``req_bank[2]``) read 227 to 478 against 200. ``check_antennas`` at the top
       passes, since the partition's abstract has no antenna values, and the kit's deck passes most of them,
       since it lets a diode or driver protect a gate even where only a higher metal joins it. The top's
       diode beside each partition pin joined these nets only on such a metal.
     - serious
     - The partition puts an ``sg13g2_antennanp`` beside each gate that one of its inputs drives (210) and
       beside each SRAM input (616) ahead of global routing (``flow/lmu_quad/diodes.tcl``). A route at the
       top then cannot leave those gates without a diode on a low metal. The top keeps its diodes at the
       partition pins and at the gates that partitions drive.
     - ``make check-antenna-gds`` on both levels' GDS (a deck derived from the kit's at run time) and
       ``make check-antenna-gds-case``. In run d1 the partition passes and no partition input breaks the
       rule at the top. Three gates of the top's own nets read 200 to 204 and stay open (``signoff/pending``,
       ``antenna_gds``).
   * - 43
     - Without ``ctl_clk_en <= '1`` in the scheduler's reset, every test passed: sign-off runs the bench
       from all-zero initial values, and the four-state simulation takes the change of the partitions' timed
       reset from unknown to 0 as a falling edge. From random initial values with both resets asserted before
       the first clock edge, a partition whose enable powers up low takes no clock in reset and keeps its
       power-up state, so the first private read returns wrong data or a return comes early.
     - moderate
     - None to the RTL, which is right. The test was missing.
     - Bench ``power_up`` in ``make check-power-up`` (Verilator, 16 random initial states, in CI): passes on
       the RTL, and fails in 8 of 16 states with the line removed (``make check-power-up-case``, in CI).
