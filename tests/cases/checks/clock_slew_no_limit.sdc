# Tile constraints without a clock-path slew limit

# The clock slew check must fail on a mode that sets no limit.
create_clock -name clk -period 941 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
