# Cells added by this step (port buffers, repair buffers) join the supplies here, since pdngen connected only those that existed then.
global_connect
