# khaki-dso acquisition image

Acquisition FPGA image of a four-channel 500 MS/s oscilloscope with a real-time
8b/10b pattern trigger, for the LFE5U-85F (speed grade 8, CABGA756).

Work in progress. The trigger-chain formats are fixed in `doc/spec/trigger_chain.rst`.
