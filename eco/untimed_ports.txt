# ----------------------------------------------------------------------------
# untimed_ports.txt : input ports that reach no timed end, by mode
# ----------------------------------------------------------------------------

ring_in_data[62] func  drives no logic, since only the serving node sets a frame's served flag
ring_in_data[62] shift drives no logic, since only the serving node sets a frame's served flag
scan_en          shift held at 1 by case analysis in scan shift
