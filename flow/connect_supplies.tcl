# supplies of the cells that placement repair added
global_connect
