s/^      request_dropped <= 1'b0;$/      response_data <= '0;\n      response_error <= 1'b0;\n&/
