# the SRAM views carry antenna gate areas on their inputs, so their nets are repaired too
repair_antennas -iterations 5 -ratio_margin 30
