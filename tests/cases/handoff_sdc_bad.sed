# A hand-off SDC with 0.5 ns more maximum input delay on the tone inputs, which the hand-off SDC check must reject
s/-max 2\.9 \[get_ports {tone_valid tone_data\[\*\]}\]$/-max 3.4 [get_ports {tone_valid tone_data[*]}]/
