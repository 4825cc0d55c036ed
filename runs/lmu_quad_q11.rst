lmu_quad, rebuild from the frozen RTL (q11)
===========================================

The RTL change that clocks gated registers during reset puts the partition's ``rst_n`` on the 32 context
clock-gate enables. After the tree that path read -0.396 ns. Setup repair after the tree fixed it, and it
is now the partition's worst setup path at +0.164 ns in sign-off.

q10 ended with +0.023 ns of hold at the fast corner on one SRAM data input. The flat timing of the hierarchy
takes a few picoseconds of any partition margin, so hold is now repaired with the delay cells to 0.12 ns
after the tree, while global routing keeps 0.05 ns so that its repair, which can only add buffers, stays out
of hold. That cost 357 more delay cells and 0.7 points of utilization.

The flow's stage inputs (RTL, constraints, hooks and the technology generator) are now mirrored into the
build folder by checksum, so a stage is redone only when their content changes. ORFS made the GDS depend on
an always-run KLayout check, so every ``make lmu_quad-final`` rewrote the GDS with a new hash while a
sign-off run was reading it. The final target now skips that check, and the GDS is rebuilt only when the
routed layout changes. The scan trace of the target check had followed a hold delay cell on a functional
path from a flop's output and reported chains 2 and 3 broken. It now follows only the branch that leads to
the next scan pin.

::

    SIGNOFF PASS lmu_quad (29 checks passed)

==========================================  ====================  ====================
figure (sign-off)                           q10                   q11
==========================================  ====================  ====================
setup, worst (slow)                         +0.192 ns             +0.164 ns
hold, worst (fast)                          +0.023 ns             +0.102 ns
clock latency, slow / typ / fast            1.243 / 0.797 /       1.251 / 0.803 /
                                            0.536 ns              0.541 ns
clock skew                                  0.098 ns              0.103 ns
placed cells, utilization                   14,143, 54.9%         14,433, 55.6%
DRC, router violations                      0, 0                  0, 0
power, IR drop                              25.1 mW, 0.09%        25.3 mW, 0.11%
==========================================  ====================  ====================

Not run on q11: the scan shift simulation and flat timing on final netlists, which need the routed top.

.. image:: pictures/lmu_quad_routed_q11.png
