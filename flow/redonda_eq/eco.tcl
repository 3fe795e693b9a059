# HOLD AFTER THE PORT BUFFERS
# Hold is repaired once more with the port and SRAM output buffers in, and
# with twice the margin, since every signal net is routed again after it. On
# run t11 hold at fast read -0.065 ns once the port buffers were in.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5 -verbose
