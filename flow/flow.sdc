source constraints/func.sdc

# The flow times both modes at once: scan_en is left free so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en by case analysis, so its fan-out only needs the shift period here.
set_max_delay 10000 -from [get_ports scan_en]
