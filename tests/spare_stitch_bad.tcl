source [file dirname [info script]]/../flow/setup.tcl
read_db $results/bad.odb
source [file dirname [info script]]/../flow/scan_stitch.tcl
