# Every supply shape, SRAM pins included, must reach the block's pins
check_power_grid -net VDD
check_power_grid -net VSS
