# vcb constraints for the flow: functional mode with scan_en and test_mode free

set ::scan_left_free 1
source constraints/vcb_func.sdc
unset ::scan_left_free

set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
# scan_en and test_mode hold still within a mode and each sign-off mode fixes
# them by case analysis, so their own setup paths (into every scan enable
# and through the reset bypass) are not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
