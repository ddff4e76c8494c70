# masks that the metal change remakes, each with its reason
Metal1 the new nets' wires and the spare pins' connections, and the fill where they run
Via1 the new nets' vias
Metal2 the new nets' wires, and the fill where they run
Via2 the new nets' vias
Metal3 the new nets' east-west runs, and the fill where they run
Via3 the new nets' vias
Metal4 the new nets' north-south runs and metal bridges, and the fill where they run
Via4 the old irq next-state net loses its vias to Metal5, since the irq register's input moves to the new gate
Metal5 the old irq next-state net loses its run, since the irq register's input moves to the new gate, and the fill where it ran
