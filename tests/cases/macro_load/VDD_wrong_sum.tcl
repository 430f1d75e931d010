namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "u_seq.pc_q\[0\]\$_SDFF_PP0_" "5.32e-07" "u_seq.u_bank0.u_ram" "0.008358545" "u_seq.u_bank1.u_ram" "0.005" "u_cmp.u_delay0.u_rf" "0.0080832"]
puts "SCRIPT FINISHED"
