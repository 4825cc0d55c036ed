Hand-off views of o4, read back
===============================

``make handoff`` of run o4 (commit 63e3b79) wrote the views of both levels. ``make handoff-readback`` then
read them back once each with the installed tools, on a copy of that hand-off folder. The views themselves
were not rebuilt.

Missing partition SPEF
----------------------

The first read stopped on the partition's parasitics. The hand-off target copied the top's sign-off
extraction of each corner, but for the partition only what its views folder held: the flow's own
``6_final.spef``, which has the typical corner's capacitance and no corner of its own.

::

    readback: missing lmu_quad/slow_1p08V_125C.spef
    readback: missing lmu_quad/typ_1p20V_25C.spef
    readback: missing lmu_quad/fast_1p32V_m40C.spef
    readback: not read: lmu_quad/6_final.v+lmu_quad.func.sdc+slow_1p08V_125C.spef ...
    CHECK readback: FAIL missing views: lmu_quad/slow_1p08V_125C.spef lmu_quad/typ_1p20V_25C.spef lmu_quad/fast_1p32V_m40C.spef

``make handoff`` now copies the named views of each level, the SDC of both modes and the sign-off
extraction of every corner for both levels, and no longer the flow's ``6_final.spef``. It clears each
level's folder first, so that no view of an earlier run is left behind. The copy was completed by hand in
the same way, from o4's sign-off folder of the partition, and the read was run again.

The same first read also failed on the top's SPEF, because the script then accepted only the flow's
``ANTENNA_*`` diodes as names missing from the netlist. The other 10,557 references were to the top's
``partition_diode_*`` cells, the diodes that the route preparation puts on every net across a partition
edge (``sg13g2_antennanp``). The flow leaves every antenna diode out of the Verilog. The script now accepts
both kinds by name and fails on any other.

What was read
-------------

==================  =====================================  ==============================================
view                ``lmu_quad``                           ``desman_lmu``
==================  =====================================  ==============================================
GDS (KLayout)       196 cells, 36 layers, top cell         206 cells, 40 layers, top cell ``desman_lmu``,
                    ``lmu_quad``, 956.64 x 899.64 um,      3,083.52 x 1,848.42 um, with ``lmu_quad`` and
                    SRAM present                           the SRAM
LEF (OpenROAD)      block, 956.64 x 899.64 um, 363         block, 3,083.52 x 1,848.42 um, 1,307 signal
                    signal and 2 supply pins               and 2 supply pins
Liberty, 3 corners  365 pins, equal to the LEF             1,309 pins, equal to the LEF
netlist (OpenSTA)   14,173 instances, 14,507 nets,         49,666 instances, 51,010 nets, 1,307 ports
                    363 ports
SPEF, 3 corners     0 unannotated, 1 partially annotated   0 unannotated, 167 partially annotated
                    driver; 101 diode names outside the    drivers; 15,535 diode names outside the
                    netlist                                netlist
SDC                 ``func`` at slow, ``6_final.sdc`` at   the same
                    typical, ``shift`` at fast
==================  =====================================  ==============================================

::

    readback: desman_lmu.lef: macro desman_lmu, class BLOCK, 3083.52 x 1848.42 um, 1307 signal and 2 supply pins
    readback: desman_lmu_slow.lib: cell desman_lmu, 1309 pins
    readback: desman_lmu slow_1p08V_125C.spef: 0 unannotated and 167 partially annotated drivers, 15535 references to names outside the netlist, 0 of them not antenna diodes
    readback: ports cmd_ out: 1 bits, setup slack -0.058 ns, hold slack 1.403 ns
    CHECK readback: PASS every view of lmu_quad desman_lmu read

==========================================  ===========================  ===========================
figure                                      hand-off as written by o4    with the partition's SPEF
==========================================  ===========================  ===========================
views found, of 24                          21                           24
partition netlist timed                     no                           at all three corners
verdict                                     FAIL, missing views          PASS
==========================================  ===========================  ===========================

The one ``report_checks`` of each session gave a worst setup slack at the slow corner of +0.13 ns in the
partition and -0.54 ns at the top, where sign-off gave +0.189 ns and -0.416 ns. The read-back's port groups
read 0.04 to 0.11 ns below sign-off as well (``cmd_ready`` -0.058 ns against +0.029 ns). The read-back
reads the constraints after the extraction, with clocks propagated and path pessimism removal on. The cause
of the difference was not investigated, and no figure of the read-back stands for sign-off.

``make handoff-readback-case`` cuts the partition's LEF to its first half beside links to the other views,
and the read must fail:

::

    [ERROR ODB-0292] LEF data from build/checks/cases/readback/views/lmu_quad/lmu_quad.lef is discarded due to errors
    CHECK readback: FAIL 3 reads failed
    CHECK handoff-readback-case: PASS (the check failed with 'reads failed')

Not checked
-----------

The read-back compares the GDS with the LEF only by outline, and the Liberty with the LEF only by pin
count. It does not time the two netlists flat, which the flat timing check does, and reads each SDC at one
corner only. The partially annotated drivers (``scan_in[0]`` in the partition, 167 at the top) were listed
and not looked into. The corrected ``make handoff`` target has not yet run in a complete ``make signoff``,
so its copy of the partition's SPEF was done by hand here.
