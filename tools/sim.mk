SIM4 ?= poppy sim --timescale 1ns/1ps
