#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#define PROTOCOL_VERSION 2
#define BRIDGE_CYCLES_PER_MS 60000
#define BITMODE_SYNCFF 0x40

// The bench runs about 50,000 times slower than the card, so libftdi1's write timeout of 5 s would be days of
// simulation. A write fails instead when the bench has taken no byte for this long, which is still far above
// any stall of a working card.
#define WRITE_TIMEOUT_CYCLES 65536

struct ftdi_context {
    int socket;
    int interface;
    unsigned char bitmode;
    unsigned char latency_ms;
    unsigned int read_chunk;
    unsigned int write_chunk;
    int flow_control;
    uint64_t cycles;
    const char *error;
    uint8_t *held;
    size_t held_size;
    size_t held_room;
};

// libftdi1 keeps its last error text in the context
#define FAIL(context, code, text) \
    do { \
        (context)->error = (text); \
        return (code); \
    } while (0)

static void put_u32(uint8_t *out, uint32_t value)
{
    for (int i = 0; i < 4; i++) out[i] = (uint8_t)(value >> (8 * i));
}

static void put_u64(uint8_t *out, uint64_t value)
{
    for (int i = 0; i < 8; i++) out[i] = (uint8_t)(value >> (8 * i));
}

static uint32_t get_u32(const uint8_t *in)
{
    return (uint32_t)in[0] | (uint32_t)in[1] << 8 | (uint32_t)in[2] << 16 | (uint32_t)in[3] << 24;
}

static uint64_t get_u64(const uint8_t *in)
{
    uint64_t value = 0;
    for (int i = 7; i >= 0; i--) value = value << 8 | in[i];
    return value;
}

static int send_all(int fd, const void *data, size_t size)
{
    const uint8_t *bytes = data;
    while (size > 0) {
        ssize_t sent = send(fd, bytes, size, MSG_NOSIGNAL);
        if (sent < 0 && errno == EINTR) continue;
        if (sent <= 0) return -1;
        bytes += sent;
        size -= (size_t)sent;
    }
    return 0;
}

static int receive_all(int fd, void *data, size_t size)
{
    uint8_t *bytes = data;
    while (size > 0) {
        ssize_t got = recv(fd, bytes, size, 0);
        if (got < 0 && errno == EINTR) continue;
        if (got <= 0) return -1;
        bytes += got;
        size -= (size_t)got;
    }
    return 0;
}

static int grow(struct ftdi_context *context, size_t need)
{
    if (need <= context->held_room) return 0;
    size_t room = context->held_room ? context->held_room : 4096;
    while (room < need) room *= 2;
    uint8_t *held = realloc(context->held, room);
    if (!held) return -1;
    context->held = held;
    context->held_room = room;
    return 0;
}

static void hang_up(struct ftdi_context *context)
{
    if (context->socket >= 0) close(context->socket);
    context->socket = -1;
}

// one wait of the socket protocol, with the card bytes that it brings added to the held ones
static int bench_wait(struct ftdi_context *context, uint64_t max_cycles, uint32_t want, uint32_t *brought)
{
    uint8_t message[13];
    message[0] = 'W';
    put_u64(message + 1, max_cycles);
    put_u32(message + 9, want);
    uint8_t answer[13];
    if (send_all(context->socket, message, sizeof(message)) < 0 || receive_all(context->socket, answer, 13) < 0 ||
        answer[0] != 'R') {
        hang_up(context);
        return -1;
    }
    context->cycles = get_u64(answer + 1);
    uint32_t count = get_u32(answer + 9);
    if (grow(context, context->held_size + count) < 0 ||
        receive_all(context->socket, context->held + context->held_size, count) < 0) {
        hang_up(context);
        return -1;
    }
    context->held_size += count;
    *brought = count;
    return 0;
}

struct ftdi_context *ftdi_new(void)
{
    struct ftdi_context *context = calloc(1, sizeof(*context));
    if (!context) return NULL;
    context->socket = -1;
    context->latency_ms = 16;
    context->read_chunk = 4096;
    context->write_chunk = 4096;
    context->error = "";
    return context;
}

void ftdi_free(struct ftdi_context *context)
{
    if (!context) return;
    hang_up(context);
    free(context->held);
    free(context);
}

const char *ftdi_get_error_string(struct ftdi_context *context)
{
    return context->error;
}

int ftdi_set_interface(struct ftdi_context *context, int interface)
{
    if (context->socket >= 0) FAIL(context, -3, "Interface can not be changed on an already open device");
    if (interface < 0 || interface > 4) FAIL(context, -1, "Unknown interface");
    context->interface = interface;
    return 0;
}

// the card is the simulated one behind SERENJE_SOCKET, whatever the USB IDs
int ftdi_usb_open_desc(struct ftdi_context *context, int vendor, int product, const char *description,
                       const char *serial)
{
    (void)vendor;
    (void)product;
    (void)description;
    (void)serial;
    const char *path = getenv("SERENJE_SOCKET");
    struct sockaddr_un address;
    if (!path || strlen(path) >= sizeof(address.sun_path)) FAIL(context, -3, "device not found");
    memset(&address, 0, sizeof(address));
    address.sun_family = AF_UNIX;
    strcpy(address.sun_path, path);
    context->socket = socket(AF_UNIX, SOCK_STREAM, 0);
    if (context->socket < 0 || connect(context->socket, (struct sockaddr *)&address, sizeof(address)) < 0) {
        hang_up(context);
        FAIL(context, -3, "device not found");
    }

    uint8_t hello[13];
    if (receive_all(context->socket, hello, 1) < 0) {
        hang_up(context);
        FAIL(context, -4, "unable to open device");
    }
    if (hello[0] == 'B') {
        hang_up(context);
        FAIL(context, -5, "unable to claim device");
    }
    if (hello[0] != 'H' || receive_all(context->socket, hello + 1, 12) < 0 ||
        get_u32(hello + 1) != PROTOCOL_VERSION) {
        hang_up(context);
        FAIL(context, -4, "unable to open device");
    }
    context->cycles = get_u64(hello + 5);
    context->held_size = 0;
    context->bitmode = 0;
    return 0;
}

int ftdi_usb_close(struct ftdi_context *context)
{
    hang_up(context);
    return 0;
}

int ftdi_set_bitmode(struct ftdi_context *context, unsigned char bitmask, unsigned char mode)
{
    (void)bitmask;
    if (context->socket < 0) FAIL(context, -2, "USB device unavailable");
    context->bitmode = mode;
    return 0;
}

int ftdi_set_latency_timer(struct ftdi_context *context, unsigned char latency)
{
    if (latency < 1) FAIL(context, -1, "latency out of range. Only valid for 1-255");
    if (context->socket < 0) FAIL(context, -3, "USB device unavailable");
    context->latency_ms = latency;
    return 0;
}

int ftdi_read_data_set_chunksize(struct ftdi_context *context, unsigned int chunksize)
{
    context->read_chunk = chunksize;
    return 0;
}

int ftdi_write_data_set_chunksize(struct ftdi_context *context, unsigned int chunksize)
{
    context->write_chunk = chunksize;
    return 0;
}

int ftdi_setflowctrl(struct ftdi_context *context, int flowctrl)
{
    if (context->socket < 0) FAIL(context, -2, "USB device unavailable");
    context->flow_control = flowctrl;
    return 0;
}

int ftdi_tcioflush(struct ftdi_context *context)
{
    uint8_t answer[9];
    if (context->socket < 0) FAIL(context, -3, "USB device unavailable");
    if (send_all(context->socket, "P", 1) < 0 || receive_all(context->socket, answer, 9) < 0 || answer[0] != 'P') {
        hang_up(context);
        FAIL(context, -1, "FTDI purge of RX buffer failed");
    }
    context->cycles = get_u64(answer + 1);
    context->held_size = 0;
    return 0;
}

// A read returns once it has size bytes, or with fewer when a whole latency period brings none, as the part
// then sends a packet of status bytes only. Data is not cut into USB packets here.
int ftdi_read_data(struct ftdi_context *context, unsigned char *buffer, int size)
{
    if (context->socket < 0) FAIL(context, -666, "USB device unavailable");
    if (context->bitmode != BITMODE_SYNCFF) FAIL(context, -1, "usb bulk read failed");
    uint64_t latency = (uint64_t)context->latency_ms * BRIDGE_CYCLES_PER_MS;
    while (context->held_size < (size_t)size) {
        uint32_t brought;
        if (bench_wait(context, latency, (uint32_t)((size_t)size - context->held_size), &brought) < 0)
            FAIL(context, -1, "usb bulk read failed");
        if (brought == 0) break;
    }
    int count = context->held_size < (size_t)size ? (int)context->held_size : size;
    memcpy(buffer, context->held, (size_t)count);
    memmove(context->held, context->held + count, context->held_size - (size_t)count);
    context->held_size -= (size_t)count;
    return count;
}

// like libftdi1, a write that does not complete fails without saying how much of it was taken
int ftdi_write_data(struct ftdi_context *context, const unsigned char *buffer, int size)
{
    if (context->socket < 0) FAIL(context, -666, "USB device unavailable");
    if (context->bitmode != BITMODE_SYNCFF) FAIL(context, -1, "usb bulk write failed");
    uint8_t head[13];
    head[0] = 'D';
    put_u64(head + 1, WRITE_TIMEOUT_CYCLES);
    put_u32(head + 9, (uint32_t)size);
    uint8_t answer[13];
    if (send_all(context->socket, head, sizeof(head)) < 0 || send_all(context->socket, buffer, (size_t)size) < 0 ||
        receive_all(context->socket, answer, 13) < 0 || answer[0] != 'T') {
        hang_up(context);
        FAIL(context, -1, "usb bulk write failed");
    }
    context->cycles = get_u64(answer + 1);
    if (get_u32(answer + 9) < (uint32_t)size) FAIL(context, -1, "usb bulk write failed");
    return size;
}

// calls of the stand-in's own, which the USB transport uses as its clock when it finds them

long long serenje_standin_cycles(struct ftdi_context *context)
{
    return (long long)context->cycles;
}

int serenje_standin_idle(struct ftdi_context *context, long long cycles)
{
    uint32_t brought;
    if (context->socket < 0) FAIL(context, -3, "USB device unavailable");
    if (cycles > 0 && bench_wait(context, (uint64_t)cycles, 0, &brought) < 0) FAIL(context, -1, "bench socket failed");
    return 0;
}

// a bench control command, answered into text, for tests that hold the card open
int serenje_standin_control(struct ftdi_context *context, const char *command, char *text, int size)
{
    size_t length = strlen(command);
    uint8_t head[5];
    head[0] = 'C';
    put_u32(head + 1, (uint32_t)length);
    if (context->socket < 0) FAIL(context, -3, "USB device unavailable");
    if (send_all(context->socket, head, sizeof(head)) < 0 || send_all(context->socket, command, length) < 0 ||
        receive_all(context->socket, head, 5) < 0 || head[0] != 'K') {
        hang_up(context);
        FAIL(context, -1, "bench socket failed");
    }
    uint32_t count = get_u32(head + 1);
    char *answer = malloc(count + 1);
    if (!answer || receive_all(context->socket, answer, count) < 0) {
        free(answer);
        hang_up(context);
        FAIL(context, -1, "bench socket failed");
    }
    answer[count] = 0;
    snprintf(text, (size_t)size, "%s", answer);
    free(answer);
    return (int)count;
}
