# Cells added by repair join the supplies here, not only at the next stage.
global_connect
