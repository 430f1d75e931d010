"""Commands of the four main tools, for the tests (make passes the same names through tools.mk)."""

SYNTH = "gatesyn"
LAYOUT = "laypnr"
SIM4 = "poppy"
EQUIV = "eqcheck"
