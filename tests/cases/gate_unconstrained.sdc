# Gate case: unconstrained endpoints

source $::env(LMU_ROOT)/flow/constraints/lmu_quad.func.sdc

# drop the budget of the read return data
unset_output_delay -clock clk [get_ports {ret_data[*]}]
