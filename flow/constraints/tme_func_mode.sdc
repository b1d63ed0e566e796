# tme functional mode at sign-off

# Hold scan_en low in functional sign-off. The flow reads tme_func.sdc alone and leaves scan_en free, so that
# hold is also repaired on the shift paths; here the mode is judged as it runs in the system.
set_case_analysis 0 [get_ports scan_en]
