# ROUTED ECO
# A 15% margin on the extracted layout covers the 12% that the late kit's capacitance may add.
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15
export ECO_HOLD_MARGIN = 0.1
export ECO_SETUP_MARGIN = 0.1
export ECO_ROUNDS = 2
