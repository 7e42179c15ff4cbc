# Supply pins of the cells that placement added (port, repair and scan buffers)
global_connect
