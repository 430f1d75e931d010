# A shift-mode constraint that the ECO stage's slew round can't read: a case analysis on ports named through a
# variable, so that it can't tell which port to take it off for the slew check, and must stop rather than leave
# that port unjudged (tests/test_top_eco.py)
set held_ports {scan_en test_mode}
set_case_analysis 1 [get_ports $held_ports]
