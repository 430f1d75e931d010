# A load that no buffer drives within the slew limit, for a demonstration of the ECO stage's slew round, never used
# by the flow: 5 pF more on the net that rebuffer66's input sits on, in the scan-enable tree that both modes hold
# constant. The round climbs the buffer ladder to BUFx16f there, and the stage must then fail on the pins that stay
# over the limit (tests/test_top_eco.py)
set_load 5000 [get_nets -of_objects [get_pins rebuffer66/A]]
