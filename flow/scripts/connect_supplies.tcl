# SUPPLY PINS
# Cells that the resizer and the tree builder add have their supply pins open until the grid's
# global connections are applied again; the stock flow does it only in its final report.
global_connect
