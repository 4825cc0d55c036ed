# Reset distribution registers

# Split the quad_rst_n register into one flop a partition and keep them.
# They are equal in function, so synthesis would merge them into one flop
# that drives all four partitions.
yosys proc desman_lmu
simplemap desman_lmu/w:quad_rst_n %ci1 desman_lmu/c:* %i
select -assert-count 4 desman_lmu/w:quad_rst_n %ci1 desman_lmu/c:* %i
setattr -set keep 1 desman_lmu/w:quad_rst_n %ci1 desman_lmu/c:* %i
