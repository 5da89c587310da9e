# synthesis leaves one tie cell of each kind; every unreset register needs a high RESET_B,
# so split them into ties of a few loads each that the placer can put beside their loads
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
global_connect
