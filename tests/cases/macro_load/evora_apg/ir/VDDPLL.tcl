namespace eval ::so {}
set ::so::net "VDDPLL"
set ::so::volts "0.7"
set ::so::watts [list "u_pll" "0.00600073"]
puts "SCRIPT FINISHED"
