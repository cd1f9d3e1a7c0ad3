# =============================================================================
# rlm_grid.sed    One more register ahead of wide bank 1's address
# =============================================================================

/^    logic         read_clk;$/a\
    logic         access_late;\
    logic [7:0]   address_late;\
\
    always_ff @(posedge clk) begin\
      access_late  <= access;\
      address_late <= address_d;\
    end
s/^\( *\.enable  (\)access),$/\1b == 1 ? access_late : access),/
s/^\( *address_q <= \)address_d;$/\1b == 1 ? address_late : address_d;/
