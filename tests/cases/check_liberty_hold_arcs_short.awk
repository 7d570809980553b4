# Bad input for check_liberty_ports: every hold arc of the model 10 ps short
/timing_type *: *hold_rising/ { hold = 1 }
/timing_type *: *[a-z_]+/ && !/hold_rising/ { hold = 0 }
hold && /^ *values *\("/ {
  match($0, /"[^"]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) - 10
  $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
}
{ print }
