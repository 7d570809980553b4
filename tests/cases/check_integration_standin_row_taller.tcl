# Bad input for check_integration: the stand-in one row (0.27 um) taller than the quarter
set standin_extra {0.0 0.27}
