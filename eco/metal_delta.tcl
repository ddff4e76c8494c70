# release 2.1.1: IRQ_STATUS and IRQ_ENABLE bit 6 (queue_overflow) and revision 0x02, in spare cells only
# Symbols name the nets that the change reads: register outputs, the nets of a pin, anchors found by function,
# and the outputs of the spares below.

register_output seq_valid u_framer.seq_valid
register_output write_data_6 u_spi_slave.write_data[6]
register_output read_address_0 u_spi_slave.read_address[0]
register_output read_address_1 u_spi_slave.read_address[1]
register_output read_address_2 u_spi_slave.read_address[2]
pin_net irq_next_old u_regfile.irq D
pin_net reply_6_next_old u_spi_slave.reply[6] D
pin_net irq_reset u_regfile.irq_status[0] RESET_B

# lost sequence: a detection that finds the queue full
spare lost_n nand2 A seq_valid B queue_push_n

# IRQ_STATUS bit 6: (status & ~clear) | event
spare write_data_6_n inv A write_data_6
spare status_6_held_n o21ai A1 irq_status_write_n A2 write_data_6_n B1 status_6
spare status_6_next nand2 A status_6_held_n B lost_n
register status_6 D status_6_next RESET_B irq_reset

# IRQ_ENABLE bit 6, held by a multiplexer on the ungated clock
spare enable_6_next mux2 A0 enable_6 A1 write_data_6 S irq_enable_write
register enable_6 D enable_6_next RESET_B irq_reset

# irq
spare irq_next_n a21oi A1 status_6 A2 enable_6 B1 irq_next_old
spare irq_next inv A irq_next_n
reconnect u_regfile.irq D irq_next

# read data bit 6: status at address 3 and enable at 4, the only addresses below 8 whose two low bits are equal
# and differ from bit 2
spare read_bit_6 mux2 A0 enable_6 A1 status_6 S read_address_0
spare read_low_differ xor2 A read_address_0 B read_address_1
spare read_mid_differ xor2 A read_address_1 B read_address_2
spare read_rows nor2 A read_low_differ B read_high_zero_n
spare read_term_n nand2 A read_mid_differ B read_bit_6
spare read_term inv A read_term_n
spare reply_6_next_n a21oi A1 read_rows A2 read_term B1 reply_6_next_old
spare reply_6_next inv A reply_6_next_n
reconnect u_spi_slave.reply[6] D reply_6_next

# ID 0x59434502
revision 0 0
revision 1 1
