# Placed layout picture

set odb [expr {[info exists ::env(LMU_CHECK_ODB)] ? $::env(LMU_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set def $::env(OBJECTS_DIR)/lmu_picture.def

# Write the placed design as DEF for KLayout
puts "picture: reading $odb"
read_db $odb
write_def $def

# Draw it with the kit's layer colours
set lefs {}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { lappend lefs --lef $lef }
exec $::env(PYTHON_EXE) $::env(LMU_ROOT)/flow/check/picture.py --def $def {*}$lefs \
    --map $::env(PLATFORM_DIR)/sg13g2.map --layers $::env(PLATFORM_DIR)/sg13g2.lyp --out $::env(LMU_PICTURE) >@ stdout 2>@ stderr
