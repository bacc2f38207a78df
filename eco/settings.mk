# REPAIR AT THE NEW CAPACITANCE
# Hold is repaired to the constraints' own margin. Slew and capacitance keep 5% in hand, since the
# scaled rules already carry the kit's added capacitance. Setup keeps 0.1 ns, because sign-off read
# the re-encoder's clock-gate enable 0.086 ns worse than the repair's own timing.
export KIT_ECO_ROUNDS = 3
export KIT_ECO_SETUP_MARGIN = 0.1
export KIT_ECO_SLEW_MARGIN = 5
export KIT_ECO_CAP_MARGIN = 5
