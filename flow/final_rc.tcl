# Top layer resistance

# Give M8 and M9 the values of the kit's extraction rules. The platform gives them no resistance, and the drop
# analysis of the final report stops on that (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
