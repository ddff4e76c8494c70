# nets of release 2.1 that the metal change reads, each found by its function of the named registers
irq_status_write_n  polarity={-} from={u_regfile.irq_status[0:5]/D} inputs={valid_sync=u_spi_slave.u_write_sync.stage2 valid_seen=u_spi_slave.write_toggle_seen address=u_spi_slave.write_address[0:6]} value={(valid_sync ^ valid_seen) & (address == 3)}
irq_enable_write    polarity={+} from={u_regfile.u_cg_irq_enable.u_icg/GATE} inputs={valid_sync=u_spi_slave.u_write_sync.stage2 valid_seen=u_spi_slave.write_toggle_seen address=u_spi_slave.write_address[0:6]} value={(valid_sync ^ valid_seen) & (address == 4)}
queue_push_n        polarity={-} from={u_doppler.queue_count[0:3]/D} inputs={valid=u_framer.seq_valid count=u_doppler.queue_count[0:3]} value={valid & (count != 8)}
read_high_zero_n    polarity={-} from={u_spi_slave.reply[0:31]/D} inputs={address=u_spi_slave.read_address[3:6]} value={address == 0}
