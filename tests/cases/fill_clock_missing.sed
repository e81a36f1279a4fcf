s/(page_valid\[page\] & page_equipped\[page\]) | fill_busy | swap_armed/(page_valid[page] \& page_equipped[page]) | swap_armed/
