# constraints that leave the tx_valid output without a delay
set constraints tests/cases/flow_unconstrained_endpoint.sdc
