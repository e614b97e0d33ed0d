source constraints/func.sdc

# The flow times both modes at once: the test pins are left free so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
