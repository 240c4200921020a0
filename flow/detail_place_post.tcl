# Buffers from placement repair come without supply connections.
global_connect
