# bse fill and sign-off preparation settings

# Fill
# Each row's threshold-voltage implant takes the fillers of its own flavour.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power grid analysis
# The kit gives M8 and M9 no resistance; these are the extraction rules' values, in the units of the
# platform's own layer values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set sram_power_w 0.003
# Each SRAM's Liberty power at the testbench's workload, 3.37 to 3.45 mW in signoff-14's power report; the
# grid analysis before routing adds it to the specification's 3 mW.
set sram_liberty_power_w 0.0034

# Supply bumps
# Each rail's bumps stand on a 50 um grid over the block, VSS offset by half a pitch in both directions.
# A bump feeds the M9 straps of its net under its 16 um pad, at points 4 um apart along each strap. The
# origins of the grids belong to the layout and stand in its settings file.
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 4.0
set supply_volts {VDD 0.63 VSS 0.0}
