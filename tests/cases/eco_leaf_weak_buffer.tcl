# the first new leaf on the kit's weakest buffer, which must miss the tree's aim at the slow corner
set leaf [[ord::get_db_block] findInst eco_clkbuf_leaf_0]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
