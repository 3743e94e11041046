FREQUENCY PORT "clk" 200 MHz;
