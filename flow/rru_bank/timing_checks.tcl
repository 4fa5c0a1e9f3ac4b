# CONSTRAINTS COVER THE DESIGN
# Once the chains are stitched, every endpoint must be timed and every register clocked.
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "timing: the constraints leave gaps, listed above"
}
puts "timing: check_setup is clean"
