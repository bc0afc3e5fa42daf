# B0 lookup port budgets

# Repeat the A0 kind and kit, because a limits file is validated on its own.
kind = "block"
kit = "asap7"

# Give key_ and res_ 520 ps outside the block in func (A0 400 ps). The B0
# configuration includes this file ahead of the A0 limits, so these entries
# are the first to match these ports and bind.
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.520]
