# Held nets released and routed again, where held wiring blocks an edited pin
