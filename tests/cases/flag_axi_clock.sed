# Clock the wrap flag from axi_clk, so that it sees every second clk edge
/^    \/\/ Hold a wrap of any counter/,/^    end$/s/@(posedge clk)/@(posedge axi_clk)/
