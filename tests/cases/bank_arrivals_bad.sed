/^set_input_delay .* \$registered$/d
