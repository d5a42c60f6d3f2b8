s/^set_max_delay \[hpf_faster_period mclk hclk\]/set_max_delay 1000/
