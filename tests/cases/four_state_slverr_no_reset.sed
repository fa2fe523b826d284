# apb_slverr loses its reset value, so it stays unknown until the first transfer ends.
/if (rst) begin/,/end else/{
  /apb_slverr <= 1'b0;/d
}
