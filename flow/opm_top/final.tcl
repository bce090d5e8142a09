# The platform gives M8 and M9 no resistance, which stops the drop analysis. Sign-off takes
# 0.01 ohm per um at their least width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
