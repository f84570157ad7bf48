source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(SOURCE)

# A spare register that loses its name is a register like any other.
set inst [[ord::get_db_block] findInst spare_g000_reg]
if {$inst eq "NULL"} { error "no spare_g000_reg in $::env(SOURCE)" }
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
$inst rename plain_g000_reg
# The port nets are held only from the port buffers on, after the swap.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 0
write_db $results/bad.odb
