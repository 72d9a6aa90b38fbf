# Global routing capacity of the upper layers

# The platform takes a quarter of every layer's tracks for pin access and
# vias. Above M4 no cell has a pin, and pdngen's straps and the reserved M7
# bands are already blockages, so M5 to M7 keep nine tenths. Over the SRAM
# rows M6 is the only free horizontal layer, and with the quarter taken the
# write and read buses overflowed there, though detailed routing closed.
set_global_routing_layer_adjustment M5-M7 0.10
