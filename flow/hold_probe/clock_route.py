# nextpnr post-route hook: routed delay of every arc of the late clock
import os

with open(os.environ["CLOCK_ROUTE_TXT"], "w") as handle:
    total = 0
    for name, net in ctx.nets:
        for user in net.users:
            if not (user.cell.name.startswith("delay_chain") or name == "clk_late"):
                continue
            # ECP5 delays are in picoseconds
            delay = ctx.getNetinfoRouteDelay(net, user)
            total += delay
            handle.write(f"{name} -> {user.cell.name}.{user.port}  {delay / 1000:.3f} ns\n")
    handle.write(f"routing of the late clock  {total / 1000:.3f} ns\n")
