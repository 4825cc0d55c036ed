# Scan enable tree

# Free scan_en for the design repair, so that it buffers the scan enable's
# fanout: the functional constraints hold scan_en constant, which hides its
# 7,000 loads from the repair. The next stage reads the constraints afresh.
unset_case_analysis [get_ports scan_en]
