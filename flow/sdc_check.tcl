# Constraint check

# Read each mode's constraints again and fail on any object that matches nothing. The functional mode is
# read last, into a mode of its own that drops every scan shift constraint, so that none of them (the held
# resets among them) stays in force for the flow.
foreach mode {shift func} {
  if {$mode eq "func"} {
    set_mode func
  }
  set file $::env(PROJECT_DIR)/constraints/$mode.sdc
  with_output_to_variable text { read_sdc $file }
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matched nothing).*$} $text]
  if {[llength $unmatched]} {
    puts $text
    error "sdc: $mode.sdc names objects that do not exist"
  }
  puts "sdc: $mode.sdc matches every object it names"
}
