# Supply connection

# Put the cells that timing repair added on the supply nets
global_connect
