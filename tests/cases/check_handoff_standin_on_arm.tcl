# Bad input for check_handoff: the stand-in 20 um to the left, over the L's arm
set standin_shift {-20.0 0.0}
