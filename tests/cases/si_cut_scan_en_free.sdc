# Functional constraints with scan_en left free

source constraints/func.sdc

# Free the scan enable, so that the cut on the scan inputs loses its premise
# and the timing record must report its endpoints inside one clock
unset_case_analysis [get_ports scan_en]
