# expect: g_bank[0].u_bank.u_sram.u_sram/A_DOUT[5] drives
# Raises the ground capacitance at one bank output's driver node to 0.1 units of the slow extraction.
instance = next(line.split()[0] for line in lines if line.endswith(r" g_bank\[0\]\.u_bank\.u_sram\.u_sram"))
driver = f"{instance}:A_DOUT[5]"
start = next(number for number, line in enumerate(lines) if line.startswith(f"*I {driver} O "))
capacitance = next(number for number in range(start + 1, len(lines)) if lines[number].split()[1:2] == [driver])
fields = lines[capacitance].split()
if len(fields) != 3:
    raise SystemExit(f"bank_output: {lines[capacitance]} is not a ground capacitance")
lines[capacitance] = f"{fields[0]} {driver} 0.1"
