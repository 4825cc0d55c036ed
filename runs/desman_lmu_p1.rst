desman_lmu, register read and table fence trials (p1 to p3)
===========================================================

Runs p1 to p3 took the top to placement after the register port change of design review row 20, on
copies of o4's partition views and with the RC rows of q11. p1 went on to the clock tree and the global
route. They decided the table's place in the north band, and none of them was routed.

p1: register read in the table
------------------------------

p1 (19f6edd) built the top with the table's own read register and the ``cfg_`` registers, and with the
four reset registers kept apart and moved beside the partition pins::

    reset_registers: quad_rst_n\[0\]$_DFF_PN0_ at 976.32 1351.98 um, beside u_quad0/rst_n
    reset_registers: quad_rst_n\[3\]$_DFF_PN0_ at 2094.24 427.56 um, beside u_quad3/rst_n

The first legalization found no site for a table cell and released the fences, which o4 had held::

    [ERROR DPL-0017] cannot place instance u_pattern_table/_18135_.
    detail_place: legalization in the fences stopped (DPL-0017); fence north_cluster released, 21854 cells

Placed setup was -0.060 ns on 9 endpoints (``cmd_ready``), close to o4's -0.073 ns. The register read now
ended in the table, but ``access_addr[3]`` into ``read_data[4]`` still read -0.029 ns, and its first two
buffers took 1.1 ns between the register port's column and the table. The table therefore captures its own
copy of the word index from the holding register since ea432bc, through its own clock gate, as the engine
captures ``access_addr``. After the tree p1 read -0.248 ns, and after the global route's repair +0.017 ns
(``cmd_ready``), against o4's +0.037 ns.

p2: a fence for the table
-------------------------

p2 (2df24dc) gave the table a fence of its own at 55% under the ``cmd_pattern`` pins, 496 um wide and the
band's full height, with the command port and the scheduler in boxes west and east of it::

    regions: upper_cluster box (1072.32 1065.96) (1287.36 1837.08)
    regions: upper_cluster box (1783.68 1065.96) (2111.52 1837.08)
    regions: pattern_table box (1287.36 1065.96) (1783.68 1837.08)
    [ERROR DPL-0017] cannot place instance u_scheduler/_2941_.

The global placer confines a group to the bounding box of its region, which here covered the table's fence,
so the band's cells were spread over the table as well. The legalizer then had to move them more than its
240 um window. With the fences released, placement read -2.030 ns (TNS -2,346 ns, 3,379 endpoints), with
``cmd_ready``, ``h_bank`` and the table's read register all beyond -1.8 ns. The fence was taken out.

p3: cluster at 42%
------------------

p3 sized the cluster's fences at 42% in place of 45% to leave room for the repair's 3,300 buffers in the
band. The legalizer again found no site for a table cell (``u_pattern_table/_12276_``). A trial
legalization of p3's repaired database with its window at 1,000 by 200 um stopped on another table cell,
although no 100 um square of the band held more than 60% of its area in the band's cells. The cause was
not found. The flow keeps 45% and its fallback, which releases the fences and legalizes every cell where
it stands, as o4's placement had not needed.

=====  ================================  ==========  ==========  ==========  ========================
run    change                            placed WNS  placed TNS  endpoints   legalization in fences
=====  ================================  ==========  ==========  ==========  ========================
o4     (reference)                       -0.073 ns   --          23          held
p1     register read in the table        -0.060 ns   -0.2 ns     9           DPL-0017, released
p2     p1 with a fence for the table     -2.030 ns   -2,346 ns   3,379       DPL-0017, released
p3     p1 with the cluster at 42%        not timed                           DPL-0017, released
=====  ================================  ==========  ==========  ==========  ========================

Not checked: p2 and p3 were not taken past placement, and the cause of p3's legalization failure was not
traced.
