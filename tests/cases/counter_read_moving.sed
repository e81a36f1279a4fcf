/COUNTER_ACCESS: begin/,/LAST_COUNTER_STEP) begin/ s/step <= step + 3'd1;/&\n          counter_partition <= counter_partition + 2'd1;/
