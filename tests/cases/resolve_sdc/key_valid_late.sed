# Late key_valid budget

# Raise key_valid's largest input delay in the resolved SDC by 1 ps, ten times the comparison's
# tolerance. The port's setup slack then moves by 1 ps, and the comparison must fail there.
s/^\(set_input_delay \)250\.000000\( .* -max .*\[get_ports {key_valid}\]\)$/\1251.000000\2/
