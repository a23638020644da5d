# Supply pins of cells added since the grid was built, by the stored global connections

global_connect

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  utl::error FLW 960 "[llength $unconnected] supply pins are on no net, such as [lindex $unconnected 0]."
}
