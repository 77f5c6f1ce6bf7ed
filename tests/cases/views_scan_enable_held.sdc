# Shift enable held at the port again, as in the sign-off constraints
set_case_analysis 1 [get_ports {scan_en}]
