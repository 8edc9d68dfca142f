# PMA flags left without reset
s/pma_flag <= 4'd0;/pma_flag <= pma_flag;/
