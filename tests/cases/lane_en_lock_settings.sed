s/^    end else if ((confirm_hit \&\& !switch_off) || swap_change) begin$/    end else if (confirm_hit || swap_change) begin/
