# Before resizing

# Buffer again the ports whose buffers the timing-driven placement took out
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
