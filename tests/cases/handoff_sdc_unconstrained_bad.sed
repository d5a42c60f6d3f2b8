# The shift-mode constraints without their output delays, which leaves every output untimed
/^set_output_delay/d
