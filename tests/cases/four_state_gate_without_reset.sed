# Bad input for the four-state run: clock gates that stay closed in reset
s/assign gate_enable = enable | reset;/assign gate_enable = enable;/
