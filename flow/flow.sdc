source constraints/func.sdc

# The flow times both modes at once: scan_en is left free so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
