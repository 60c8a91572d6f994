# the flow times mode A with scan_mode and scan_en free, so that shift paths get hold repair
set ::test_inputs_free 1
source constraints/func_A.sdc
