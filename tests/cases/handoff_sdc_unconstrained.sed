# Both budgets of the port 0 scan output left out
/^set_output_delay .*\[get_ports {scan_out\[12\]}\]$/d
