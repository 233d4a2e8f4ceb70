keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the sticky flag and its gates are spares of the base layers, so the netlist, the logic and the clock tree's sinks change; the rerouted nets take M1 to M6, and the layers above them must not change"
