# Flat timing across the hierarchy

# One session times one mode at one corner: setup at SS, hold at FF.
source scripts/read_layout.tcl
set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {SS setup FF hold} $corner]
file mkdir $out
puts "flat timing: $mode $check at $corner"

read_layout top $corner
read_mode $::env(FLAT_SDC)
if {$mode eq "shift"} { hold_scan_enable_at_flops }

# report the worst paths and judge the corner's check
set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count 10 -digits 1 > $out/paths.txt
report_checks -path_delay $delay -group_path_count 50 -format end > $out/ends.txt
set slack [worst_slack -$delay]
set figures [open $out/figures.txt w]
puts $figures [format "%s_%s_ps %.1f" $check [string tolower $corner] $slack]
close $figures
if {$slack < 0} {
  puts [format "flat timing: %s %s at %s %.1f ps, MISSED (paths in %s)" $mode $check $corner $slack $out/paths.txt]
  exit 1
}
puts [format "flat timing: %s %s at %s %.1f ps, met" $mode $check $corner $slack]
