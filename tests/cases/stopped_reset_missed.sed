s/request <= ready_caught;/request <= 1'b1;/
