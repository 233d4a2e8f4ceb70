keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a new revision moves two bits' nets between their tie cells: every cell and the clock tree stay, the read logic's function changes, the rerouted nets take M1 to M7, and the supply straps above them must not change"
