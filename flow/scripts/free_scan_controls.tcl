# Scan controls for repair

# Leave scan_en and test_mode free in the flow, so that repair also sees the
# shift paths. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
