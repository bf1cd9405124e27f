# Crossbar and scan budgets without their reference register, so they count from the ideal core_clk edge
/^set_\(in\|out\)put_delay -clock core_clk -reference_pin /s/ -reference_pin \[get_pins {[^}]*}\]//
