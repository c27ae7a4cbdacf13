# Khulna-IME global route, after repair

# Time the scan inputs again
unset_path_exceptions -hold -to $::ime::scan_inputs
