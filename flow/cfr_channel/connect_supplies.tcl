# Cells added by this step join VDD and VSS by the grid's connection rules
global_connect
