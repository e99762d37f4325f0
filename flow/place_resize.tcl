# SCAN ENABLE
# Functional timing holds scan_en low, and repair leaves a constant net alone. Its net
# reaches every scan flop, so the hold is lifted here for repair to buffer it.
unset_case_analysis [get_ports scan_en]
