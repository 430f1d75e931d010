namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "u_axil.rvalid_q" "5.020000000000001e-07" "gen_slice\[0\].u_slice" "0.0181" "gen_slice\[1\].u_slice" "0.0181"]
puts "SCRIPT FINISHED"
