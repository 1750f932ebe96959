/^  always_ff @(posedge clk) begin$/{
N
N
/res_valid <= 1'b0;/s/if (!rst_n)/if (rst_n)/
}
