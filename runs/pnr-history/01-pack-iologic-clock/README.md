# First full-design attempt: packing failed on the SRAM data pins

The first `make pnr` of the whole design stopped in nextpnr's packer after
4 s on seeds 1, 2 and 3 alike:

    ERROR: IOLOGIC 'sram_dq[9]$tr_io$IOL' has conflicting clocks 'sram_core_clk' and 'sram_rd_clk'

An ECP5 I/O logic block has one system clock. Each SRAM data pin had its
output register on sram and its input register on sram_rd in the same block.
The fix keeps the output and output-enable registers in the I/O cell on sram
and captures read data in fabric registers on sram_rd, placed next to the
pins, so the capture phase still comes from PLL A CLKOS2.
