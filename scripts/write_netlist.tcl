# Netlist and supply table of a database

# Write beside the targets under names of this process, then rename, so that two checks can
# refresh the same netlist at once
set suffix .[pid].tmp
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "read [$block getName] from $::env(CHECK_DB)"

# Write the netlist for the simulations and the netlist checks
write_verilog $::env(CHECK_NETLIST)$suffix

# List each instance with its master and the net on its power pin
set table [open $::env(CHECK_SUPPLIES)$suffix w]
set count 0
foreach inst [$block getInsts] {
    set power -
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set power [[$iterm getNet] getName]
        }
    }
    if {[[$inst getMaster] isBlock]} { set power block }
    puts $table "[$inst getName] [[$inst getMaster] getName] $power"
    incr count
}
close $table
file rename -force $::env(CHECK_SUPPLIES)$suffix $::env(CHECK_SUPPLIES)
file rename -force $::env(CHECK_NETLIST)$suffix $::env(CHECK_NETLIST)
puts "wrote $::env(CHECK_NETLIST) and $count supply entries"
