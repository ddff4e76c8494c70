# the SRAM array supply pins left off the core supply
dict set supply_pins VDD {^VDD$ ^vdd$ ^VDD!$}
