/if (!rst_n) begin/,/end else begin/{
  /^ *event_double_free <= 1'b0;$/d
}
