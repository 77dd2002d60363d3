# fill: plain fillers of both flavours, since decap cells put in after routing can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# extraction rules of the platform
set extraction_rules $platform/rcx_patterns.rules
