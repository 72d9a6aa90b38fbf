# Supply resistance of M8 and M9, which the platform leaves out

# The grid's mesh is on M8 and M9, and the drop analysis of the final report
# stops on layers without resistance. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
