# Supply pin check

# Fail on any supply pin without a net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply: [llength $open] supply pins without a net, such as [lrange $open 0 4]"
}
puts "supply: every supply pin has its net"
