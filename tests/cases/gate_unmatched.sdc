# Gate case: a constraint that matches nothing

source $::env(LMU_ROOT)/flow/constraints/lmu_quad.func.sdc

# req_tag is no port of the quad
set_input_delay -clock clk -max 1.0 [get_ports req_tag]
