# board side of the pad ring, both modes
set_input_transition 0.5 [all_inputs]

# Every output drives 8 pF on the board. The output pads' own Liberty limits
# are lower than that, so the pins are listed as macro pins for sign-off.
set_load 8.0 [all_outputs]
