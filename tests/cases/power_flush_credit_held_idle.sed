s/^      credit <= egress_pop ? credit_returned : credit_spent;$/      if (running) credit <= egress_pop ? credit_returned : credit_spent;/
