lmu_quad, routing and sign-off (q8 to q10)
==========================================

Global routing had no overflow on Metal2 to Metal5 (35.5%, 35.1%, 6.0% and 2.9% of the tracks). Antenna
repair after global routing with a 30% ratio margin left nothing, and detailed routing ended clean:

::

    [INFO GRT-0012] Found 13 antenna violations.
    [INFO GRT-0302] Inserted 8 jumpers for 8 nets.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.

q8
--

The first full sign-off run passed timing, clocks, routing, antenna, grid, DRC, LVS, power, IR drop,
equivalence and crossings. The electrical check failed twice:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane[1].u_bank.u_sram.u_macro/A_DIN[3] 0.6285 ns (at most 0.5952)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The SRAM inputs were driven by ``sg13g2_o21ai_1`` and ``a21oi_1`` gates about 90 um away, which have no
larger drive in the kit. Repair found the pin but neither sized nor buffered it, so the flow now puts a
buffer beside every logic gate that drives an SRAM input (81 inputs), and ``scan_out`` gets port buffers.
Gate-level simulation from an all-ones start also stopped on a queue-count assertion of the top's return
port before the first reset. The assertion now fires only on a step from a legal count to an illegal one.

q9
--

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_bank.u_sram.u_macro/A_DOUT[18] 72.55 fF (at most 64)

The capture register of that pin had been placed 230 um west of it, towards its loads. The plan puts the
read capture registers at the SRAM output pins, so ``flow/lmu_quad/capture.tcl`` moves each register whose
D pin is an SRAM output to that pin after global placement. In q10 all 128 moved, the clock spread at slow
fell from 0.128 to 0.094 ns, and the electrical check passed.

q10
---

28 checks passed, DRC and LVS included. Only ``record`` failed, because the run table had no row for the
partition yet.

=============================================  ==========================================
figure (sign-off on q10)                       value
=============================================  ==========================================
setup slack, worst mode and corner             +0.192 ns (slow)
hold slack, worst                              +0.023 ns (fast, request queue to SRAM A_DIN)
clock latency, mean at slow / typ / fast       1.243 / 0.797 / 0.536 ns
clock skew, port skew                          0.098 ns, 0.053 ns
placed cells, utilization                      14,143, 54.9%
wire length, vias, router violations, DRC      767,878 um, 94,847, 0, 0
power (workload), IR drop                      25.1 mW, 1.03 mV (0.09%)
=============================================  ==========================================

=================  =========  =========  =========
figure             q8         q9         q10
=================  =========  =========  =========
setup WNS (ns)     +0.232     +0.197     +0.192
hold WNS (ns)      +0.034     +0.033     +0.023
slew misses        3          0          0
capacitance miss   0          1          0
=================  =========  =========  =========

The thinnest margin is hold at the fast corner, 23 ps on one SRAM data input. Flat timing with the top may
take a few ps of it. Not run on q10: the scan shift simulation and flat timing across both levels.

.. image:: pictures/lmu_quad_routed_q10.png
