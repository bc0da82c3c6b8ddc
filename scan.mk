# scan shift simulation of every chain
