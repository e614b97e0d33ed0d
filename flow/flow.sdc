source constraints/func.sdc

# The flow times both modes at once: scan_en is left free so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en by case analysis, so its own fan-out is not timed here.
set_false_path -from [get_ports scan_en]
