s/^  assign fifo_read_en = fclk_sync_n & fifo_clr_fclk_n & ~fifo_req;$/  assign fifo_read_en = fclk_sync_n \& fifo_clr_fclk_n \& ~fifo_req \& lrst_n \& frst_n;/
