s/^    if (store_check) begin$/    if (!(store_check)) begin/
