# core_run 0.6 ps later than written
/^set_input_delay -clock core_clk -max .* \[get_ports core_run\]$/ {
  $5 += 0.6
}
{ print }
