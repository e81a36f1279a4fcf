/COUNTER_ACCESS: begin/,/CLEAR_STEP && access_write/ s/step <= step + 3'd1;/&\n          counter_access <= step[0];/
